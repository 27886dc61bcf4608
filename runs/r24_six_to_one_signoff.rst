r24: SIGNOFF PASS at both levels on the 6 to 1 strip
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
d447bcd (branch six-to-one) into an empty build folder under the working
tree's parent (19:00 to 21:04 UTC, -j 4, 8 threads for the partition and 7
for the top). The commit holds the 6 to 1 floorplan of run r21, the fixes of
run r22, the buffer macros' M5 straps of run r23 and a last fast-corner
repair round that puts its hold cells on the failing paths' own branches.
Both levels passed, and so did every own check::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS wbs_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
  signoff: both levels give SIGNOFF PASS and every own check passes

The strip is 673.704 by 111.240 um (6.06 to 1, floorplan report), with the
partitions at 135.324 by 60.750 um.

The last repair round
---------------------

Run r23 missed hold at FF by 17.6 ps at two ends, wbf_addr[2] into the
flush skid's address registers, after the second slow-corner round had
resized the input's shared net. A trial of a fast-corner round with the
general repair met that hold with cells on the shared net and on the
channel hash behind it, and the hash then missed setup at SS by 132 ps. In
this run the slow-corner round (eco4) listed the 21,396 pins under 250 ps of
setup slack, and the fast-corner round after it (eco5) put its cells in
front of the failing path's input pin nearest the end whose slow-corner
slack pays for them. From the round's log::

  hold: u_intake.u_flush_skid.g_slot[1].addr_q[2]$_DFF_P_/D, 2 cells before
    u_intake.u_flush_skid.g_slot[1].addr_q[2]$_DFF_P_/D, slack 36.7
  hold: 35 cells on 37 ends' own branches, 4 ends left
  [INFO RSZ-0033] No hold violations found.
  eco: eco5 at FF, 35 cells added, 72 nets routed again

The four ends left were 23.3 to 29.5 ps past zero on the flow's timer, where
the general repair, which then aims 20 ps, found nothing to do. A first
version of the round, in a working build, read a cell's cost from the end's
gain in hold slack, put three HB4 cells on an XOR input of the hash and
missed setup at SS by 291 ps in a partial sign-off; the cost is now read as
the setup slack that the cell takes from its branch.

Lines from the top's report::

  PASS  slack        36 of 36 items passed
    hold/shift/FF 0.014473 ns (at least 0), u_control.u_regfile.ceil[8] to
      u_control.u_rate_ctrl.work_ceil[8]$_DFFE_PP_/D
    hold/func/FF 0.023216 ns (at least 0), u_buffer1.g_entry[0].high_q[170]
      to u_intake.u_demand_skid.g_slot[0].low_q[8]$_DFF_P_/SI
    output_setup/func/SS 0.11633 ns (at least 0),
      u_control.u_regfile.apb_prdata[24] to scan_out[4]
  PASS  ir           2 of 2 items passed
    drop/VDD 2.3623 % (at most 2.5), 16.5 mV at
      u_buffer0.u_sram3.gen_macro.u_regfile (171.85, 52.8)
    drop/VSS 2.1629 % (at most 2.5), 15.1 mV at
      u_buffer0.u_sram3.gen_macro.u_regfile (171.85, 52.8)
  PASS  power        8 of 8 items passed
    total 142.1 mW on the run test=workload, mode func, corner TT
  PASS  clocks       13 of 13 items passed
    port_skew/func/SS/cache_clk 0.029617 ns (at most 0.05555)
  PASS  mutants      2 of 2 items passed
    all 28 of 30 caught, control 19 of 20 caught
    (survivors 11, 26 and 109, as in run r20)

The partition's report gives setup +84.1 ps (output setup at SS) and hold
+8.2 ps (shift mode at FF); its coverage and mutant verdicts equal those of
run r20, mutant for mutant, at both levels.

The own checks on the routed levels::

  all          SS   43129    506.3    561.0 skew 54.7
  NOTE u_channel1/cache_clk at 369.1 ps, over the design target of 330.0
  clock_report: SS, 0 misses
  flat_timing: SS, 0 groups failing or untimed (likewise TT and FF)
  SS      13860      929.9    11612.5   8.01%   10.0%
  wbs_top        75071    6225    8.3%   28.0%
  scan shift: 16 chains through 4 partitions, longest 2948 flops,
    1103 bits compared, 0 errors
  xcheck: no unknown control output after reset

The partition pins are reached at 359.1 to 369.1 ps at SS, over the plan's
budget of 330 ps, which stands in ``signoff/pending`` with the limit of 595
ps met. The global route log shows that the router dropped the trunk's
double-width rule on the four nets from the pair buffers to the partition
pins (``cache_clk_partition0`` to ``3``) to reduce congestion, as it did in
run r23; this stands in ``signoff/pending`` too. The global route left 4,576
gcell edges over the router's derated capacity, all with free tracks, and
no overflow.

``make check-cases`` then ran on this build at 4 threads, and all 13 cases
failed their checks as expected, 8 layout cases and 5 simulation cases; the
weakened trunk root of the clock report's case now reads 612.6 ps (run r20:
605.6 ps). ``make pictures`` redrew the pictures of ``runs/``
from this build. The run's ``runs/signoff.csv`` is the one that
``--record`` wrote. Power and IR drop at the top rest on the typical-only
SRAM model and the specification's 1.2 mW a macro, so they are estimates.
