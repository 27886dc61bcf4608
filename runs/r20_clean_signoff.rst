r20: SIGNOFF PASS at both levels from a clean checkout
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
406ddfa into an empty build folder under the working tree's parent (08:17 to
09:59 UTC, -j 4, 8 threads for the partition and 7 for the top). The commit
holds the 32 descriptors and the stacked 64x64 macros of run r18 and the
denser M8 and M9 straps of the top grid. Both levels passed, and so did
every own check::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS wbs_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
  signoff: both levels give SIGNOFF PASS and every own check passes

The lock check ran at both levels and passed (2 of 2 items each). With
``--record`` the command wrote the main figures of both levels to
``runs/signoff.csv``, which changed from run r15's because the design
changed.

Lines from the top's report::

  PASS  power        8 of 8 items passed
  PASS  ir           2 of 2 items passed
    drop/VDD 2.4399 % (at most 2.5), 17.1 mV at read_clock2 (430.326, 52.65)
    drop/VSS 2.1451 % (at most 2.5), 15 mV at read_clock3 (475.848, 52.92)
  hold/shift/FF 0.011893 ns (at least 0), wbf_addr[30] to
    u_intake.u_flush_skid.g_slot[1].addr_q[30]$_DFF_P_/D
  port_skew/func/SS/cache_clk 0.040522 ns (at most 0.05555)
  mutants all 28 of 30 caught, control 19 of 20 caught
    (survivors 11, 26 and 109, as in run r15)

The own checks on the routed levels::

  all          SS   43129    468.1    550.5 skew 82.4
  clock_report: SS, 0 misses
  flat_timing: SS, 0 groups failing or untimed (likewise TT and FF)
  SS      12534      850.6    11177.9   7.61%   10.0%
  wbs_top        73430    4520    6.2%   28.0%
  scan shift: 16 chains through 4 partitions, longest 2948 flops,
    1103 bits compared, 0 errors
  xcheck: no unknown control output after reset

The netlists and layout are those of the working build of run r18 with the
new grid: its own checks gave the same figures, line for line.

``make check-cases`` then ran on this build at 4 threads. All 13 cases
failed their checks as expected, 8 layout cases and 5 simulation cases, the
new equivalence case among them. ``make pictures`` redrew the pictures of
``runs/`` from this build.

Continuous integration (``bash .ci/run`` in a fresh clone with an empty
home folder) passed all 10 steps on commit f58ce21, which differs from
406ddfa only in the record of run r19.

Open: the outline is 5.02 to 1 against 6 to 1 (``signoff/pending``, run
r19). Power and IR drop at the top rest on the typical-only SRAM model and
the specification's 1.2 mW a macro, so they are estimates.
