r27: SIGNOFF PASS at both levels with the testbench's newer checks
==================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
ce31080 into an empty build folder (07:18 to 10:49 UTC, -j 4, 8 threads;
continuous integration ran beside it for its first 18 minutes). The commit
has the RTL and layout scripts of run r26 (commit 52b1bab) and the bench of
commit 90dc719: on every channel a reverted demand copy freed at a newer
copy's commit, a flush credit count per channel, and the handshake check of
latency reports after channel and cache resets (Verification plan, section
Runs). Both levels passed, and so did every own check::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS wbs_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
  signoff: both levels give SIGNOFF PASS and every own check passes

The layout came out as in run r26: every figure of the README's table, the
repair rounds' cell counts (eco3 at FF, 8,351 cells) and the top's figures
written by ``--record`` to ``runs/signoff.csv`` were the same, so that file
did not change.

Lines from the reports::

  PASS  bench        21 of 21 items passed (top)
  PASS  bench        16 of 16 items passed (partition, through the top's
    bench as wbs_tb.dut.u_channel0 to 3)
  PASS  gatesim      24 of 24 items passed (each level)
  PASS  mutants      2 of 2 items passed (partition: 29 of 30, control
    19 of 20)
    note: survivor 28 (all): rtl/wbs_desc_table.sv:152
    note: survivor 93 (control): rtl/wbs_fifo_reset.sv:81
  PASS  mutants      2 of 2 items passed (top: 28 of 30, control 19 of 20)
    note: survivor 11 (all), survivor 26 (all), survivor 110 (control)
  PASS  slack        36 of 36 items passed (top)
    hold/shift/FF 0.01693 ns (at least 0)
    output_setup/func/SS 0.14692 ns (at least 0)
  scan shift: 16 chains through 4 partitions, longest 2949 flops, 1118
    bits compared, 0 errors
  xcheck: no unknown control output after reset

The partition's survivor 106 of runs r20 to r26 (CLEARED left after one
cycle) is caught by ``reset_cache``, where the handshake check of latency
reports finds a report taken before the specified handshake can have ended.
Coverage was 958 of 958 lines and 326 of 327 branches at the top, 409 of
409 and 146 of 146 in the partition, as in run r26.

Flat timing across both levels and ``cache_clk`` through the hierarchy, as
in run r26:

======= ================ ================ ================ ==============
corner  setup, channels  hold, functional hold, shift      ``cache_clk``
        (ps)             (ps)             (ps)             latest, skew
======= ================ ================ ================ ==============
SS      +278.0           +58.8            +41.3            553.9, 52.2
TT      +424.3           +32.6            +23.5            439.2, 50.5
FF      +506.1           +20.1            +9.7             379.2, 50.6
======= ================ ================ ================ ==============

The global router again dropped the double-width rule on the four nets from
the pair buffers to the partition pins, and the partition pins were reached
at 345.9 to 353.4 ps at SS; both stay in ``signoff/pending``. Continuous
integration passed 10 of 10 steps on commit ce31080 with an empty home
folder (18 minutes).
