r25: the mended register file and link in working builds
=========================================================

Three faults at the ports were mended in the RTL: an APB reset that started a
configuration push of its own (commit 8bd3723), a configuration write that
took effect before its access edge (the same commit), and a line that waited
in the link's line register through a cache reset and then followed a newer
line to its bank with no pending hold (commit 73fde07). The flat timing check
was set back to count the channel port budgets from the channel port
registers (commit 4e2d1a8). Both levels were then built from the mended RTL
in a working build folder with 8 threads, and the top was repaired until the
sign-off's slack and electrical checks passed. This record gives what failed
on the way. The sign-off of the result is run r26.

The flat check on the r24 layout
--------------------------------

The layout of commit ae3b258 was rebuilt first in an empty folder, and its
own checks gave the figures of run r24 again (flat hold 54.3, 32.7 and 18.3 ps
in functional mode). With only the partitions' ``cache_clk`` pins held at 0
while the constraints are read, the mean arrival of each ``ch_clkK`` takes in
the channel's port registers, and the channel groups read at SS:

===================== ========== ========== ========== ==========
setup WNS (ps)        ch_clk0    ch_clk1    ch_clk2    ch_clk3
===================== ========== ========== ========== ==========
before (top's stages) 208.4      202.8      204.8      208.6
after (port regs)     236.4      235.9      236.1      236.5
===================== ========== ========== ========== ==========

The channel inputs kept 61.9 to 108.7 ps of hold at SS, and every group met
setup and hold at TT and FF in both modes. The new bad input, with the top's
``ch0_credit`` wire at ten thousand times its resistance, failed the check as
expected::

  func_SS   ch_clk0          -640.0       -640.0       54.3          0.0
  flat_timing: SS, 1 groups failing or untimed

The partition
-------------

The partition's flow ran through without a change to its scripts (placement
worst slack +51.2 ps, one chain of 516 flops a segment). Its sign-off is part
of run r26.

The top
-------

The first top layout stopped in its first slow-corner round, where the clock
gate sizing swapped a skid gate that synthesis had marked dont-touch::

  [ERROR ODB-0368] Attempt to change master of dont_touch instance
    u_intake.u_demand_skid.g_slot\[1\].u_high_gate.u_icg

The sizing now lifts the mark for the swap and sets it again (commit
86790d1). A test on a later database swapped that gate to an ICGx3 with the
mark kept. On the next layout no gate was over its limit.

That layout met the flow's own timing, but the flat check missed setup at
SS in the ``cache_clk`` group by 23.1 ps (TNS -36.1 ps), and a partial
sign-off (slack and electrical) by 25.3 ps, both from ``wbd_addr[20]`` to the
demand skid's ``g_slot[1].channel_q[0]``. The path's report showed two hold
cells of the last fast-corner round in series on the channel hash's shared
pin, each put there for another end::

  input290/Y (BUFx12f_ASAP7_75t_R)            37.4
  hold_branch_2/Y (HB2xp67_ASAP7_75t_R)       67.8
  hold_branch_3/Y (HB3xp67_ASAP7_75t_R)       94.4
  _58734_/SN (FAx1_ASAP7_75t_R)               70.4

Each end had read the pin's slow-corner setup slack from the list written
before the round, so the second cell spent slack that the first had taken.
The round now takes the setup slack lost at its own corner since it began,
times its ratio of 4, from each listed slack (commit 22b6a5a). On the next
layout the round put 47 cells on 49 ends, left 1 end to the general repair,
and the flat check met setup and hold at every corner.

The same partial sign-off failed slew at every corner on one pin::

  fail slew/func/SS: 1 pins over; worst remap28887/B2 0.3385 ns (at most 0.32)

Its driver, ``rebuffer15489``, was already a BUFx24, the largest buffer, and
drove three registers beside it and that pin 168 um away, so sizing could not
help. The slow-corner rounds now put one BUFx12f halfway to the centre of the
far pins over their target of a driver at its largest size (commit 52b1bab).
A first version with one repeater a pin put 20 cells beside six drivers, and
the grouped version put six in eco1 and one in eco4::

  eco: repeater for 6 pins of rebuffer25060, 165.5 um from it
  eco: 12 drivers of pins over 290 ps, 6 sized up, 20 far pins repeated
  eco: eco1 at SS, 6 cells added, 191 nets routed again

On that layout the last fast-corner round put 69 cells on 75 ends, with 8
left to the general repair, and the top's partial sign-off and the flat check
passed:

============================= ============== ============== ==============
check                         first layout   branch slack,  grouped
                                             a repeater a   repeaters
                                             pin
============================= ============== ============== ==============
sign-off setup, func SS (ps)  -25.3          0 (latch)      0 (latch)
sign-off hold, worst (ps)     +15.3          +16.6          +16.9
sign-off slew                 1 pin over     pass           pass
flat setup, ``cache_clk`` SS  -23.1          met            met
flat setup, channels SS (ps)  +274.4         +274.4         +278.0
flat hold, func SS/TT/FF (ps) 58.8/32.6/20.1 58.8/32.6/20.1 58.8/32.6/20.1
============================= ============== ============== ==============

The testbench
-------------

The sign-off's function checks of the top (lock, design, bench, coverage and
mutants) passed on commit a529444, with the same three mutants surviving as
in run r24, now numbered 11, 26 and 110::

  PASS  mutants      2 of 2 items passed, 618 s
    note: survivor 110 (control): rtl/wbs_rate_ctrl.sv:152:
      u_control.u_rate_ctrl.take_valid stuck at 1

Not run on these working builds: the whole sign-off of either level, the
equivalence proofs and the layout's bad inputs, which run r26 covers.
