r26: SIGNOFF PASS at both levels with the mended register file and link
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
52b1bab into an empty build folder (07:33 to 09:32 UTC, -j 4, 8 threads).
The commit holds the register file that takes a write at its access edge and
keeps its push toggles through an APB reset, the link that drops an unstarted
line at the FIFO clear, the flat check that counts the channel port budgets
from the channel port registers, and the repair fixes of run r25. Both levels
passed, and so did every own check::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS wbs_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
  signoff: both levels give SIGNOFF PASS and every own check passes

The top's repair rounds gave the same results as the last working build of
run r25, cell for cell::

  eco: 12 drivers of pins over 290 ps, 6 sized up, 20 far pins repeated
  eco: eco1 at SS, 6 cells added, 191 nets routed again
  eco: eco3 at FF, 8351 cells added, 17849 nets routed again
  eco: eco5 at FF, 69 cells added, 176 nets routed again

Lines from the reports::

  PASS  slack        36 of 36 items passed
    hold/shift/FF 0.01693 ns (at least 0), u_control.u_regfile.floor[27]
      to u_control.u_rate_ctrl.work_floor[27]$_DFFE_PP_/D
    output_setup/func/SS 0.14692 ns (at least 0),
      u_control.u_regfile.apb_prdata[20] to scan_out[0]
  PASS  ir           2 of 2 items passed
    drop/VDD 2.3617 % (at most 2.5), 16.5 mV at
      u_buffer0.u_sram3.gen_macro.u_regfile (171.85, 52.8)
  PASS  mutants      2 of 2 items passed (top: 28 of 30, control 19 of 20)
    note: survivor 110 (control): rtl/wbs_rate_ctrl.sv:152:
      u_control.u_rate_ctrl.take_valid stuck at 1

Flat timing across both levels, with the channel groups now counted from
the channel port registers:

======= ================ ================ ================ ==============
corner  setup, channels  hold, functional hold, shift      ``cache_clk``
        (ps)             (ps)             (ps)             latest, skew
======= ================ ================ ================ ==============
SS      +278.0           +58.8            +41.3            553.9, 52.2
TT      +424.3           +32.6            +23.5            439.2, 50.5
FF      +506.1           +20.1            +9.7             379.2, 50.6
======= ================ ================ ================ ==============

Against run r24:

=================================== ============== ==============
figure                              r24            r26
=================================== ============== ==============
partition setup, SS (ps)            +84.1          +72.9
partition hold, worst (ps)          +8.2           +8.1
top hold, worst (ps)                +14.5          +16.9
top port skew, SS (ps)              29.6           24.0
``cache_clk`` partition pins (ps)   359.1 to 369.1 345.9 to 353.4
top hold-buffer share               8.01%          7.57%
top power, TT (mW)                  142.1          141.1
top synthesized cells               36,710         36,719
=================================== ============== ==============

``make check-cases`` on this build failed 13 of its 14 cases as expected.
The reset check's case did not apply, since its patch was written against
the link before the mend. It was taken again against the mended link
(commit 180bde3), and on that RTL the check fails it as before. Continuous
integration passed 10 of 10 steps on commit 52b1bab with an empty home
folder. The global router again dropped the double-width rule on the four
nets from the pair buffers to the partition pins, which stays in
``signoff/pending``, as does the trunk's budget of 330 ps.
