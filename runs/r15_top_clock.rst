r15: the top's clock cells in SLVT, the read clocks ahead of the delay buffers, and the whole sign-off
=====================================================================================================

The build folder did not survive from run r14, so both levels were first
rebuilt from synthesis with the flow of commit cacea8a. Their stage reports
repeated those of r13 (``cache_clk`` at the tree stage, latest register
628.3 ps, latest read clock 646.3 ps, partition pins 377.2 to 391.5 ps).
The clock paths of the routed top were then read stage by stage at SS, a
sixth attempt at the top's ``cache_clk`` insertion and skew was built, and
``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
806e89d into an empty build folder (23:45 to 01:32 UTC, -j 4, 8 threads for
the partition and 7 for the top). Its final netlists and GDS of both levels
have the same SHA-256 sums as the build that the figures below were first
read from.

Cause
-----

On the routed top of r13 the latest sinks were the read clocks of
``u_buffer3``'s macros, and the next were the registers behind the
staging's and the skids' clock gates. Arrivals at SS, early and late:

============================== ============= ============= =============
stage (ps)                     read clock,   gated         partition
                               u_buffer3     register      pin, ch. 3
============================== ============= ============= =============
pin to the H-tree's pair       307 / 355     310 / 359     307 / 355
tap, or leaf                   348 / 402     358 / 414     348 / 402
delay buffers after the tap    9: 506 / 583  none          3: 401 / 463
gate tap's tree                none          2: 429 / 498  none
clock gate (ICGx1)             none          474 / 554     none
tree behind the gate           none          4: 623 / 724  none
read clock driver (BUFx6f)     623 / 713     none          none
sink                           646 / 738     629 / 731     401 / 463
============================== ============= ============= =============

Two faults show. The read clock driver was meant to hang on the register
tap ahead of that tap's tree, but the delay buffers that balance the tree
had been put in at the tap's output first, so the driver hung behind five
to nine of them, and it then took 117 ps, and its wire 23 ps more, to
reach four macro clock pins. And every
branch is delayed to the mean of the gated branches, whose gate and
four-level tree take 270 ps after the gate tap. Cell delay is most of the
way from the pin to any sink.

Fix
---

The read clock driver of each channel is a ``BUFx12f`` that hangs on the
tap cell's own output, with a buffer of its own in front of it, and the
balance step puts delay buffers between the two until its four read clocks
reach the target. On its own this change left the routed top at 680.6 ps
and 112.8 ps of skew, because the gated registers are then the latest.
Every clock cell of the top was then made SLVT, as in the fifth attempt's
second build of run r14: the trunk and H-tree, the tree builder's buffers,
the gates, the clock muxes, the delay buffers and the macros' clock
drivers. The balance target at the tree stage fell from 560.0 ps (the cap)
to 480.5 ps.

The fifth attempt's fast-corner hold repair overflowed the global route in
two builds. Here it added 6,973 cells and routed with no violation. Apart
from the machine and the read clocks, this build is that one's second build.
Why the global route overflowed then was not found.

==================================== ============ ============ ============ ============
``cache_clk`` at SS (ps)             r13          read clocks  SLVT, trial  r15
==================================== ============ ============ ============ ============
tree stage, latest register          628.3        628.3        517.3        517.3
tree stage, latest read clock        646.3        563.6        526.1        481.2
tree stage, partition pins           377.2-391.5  377.2-391.5  306.2-310.1  306.2-310.1
routed, latest sink                  692.0        680.6        563.1        579.5
routed, partition pins               419.6-441.6  416.9-439.5  334.2-347.9  346.0-358.3
routed, skew through the hierarchy   121.5        112.8        78.7         83.3
fast-corner hold repair, cells       7,983        8,084        7,210        6,973
==================================== ============ ============ ============ ============

The two trials ran at 4 threads, r13 and r15 at the flow's 7. The SLVT
trial still had the read clocks' delay buffers after their driver, where
the last of them drove the four macro pins. The routed figures are the top
clock report on extracted parasitics of both levels.

The whole sign-off
------------------

::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN wbs_top (not signed off): 27 passed; open: power, ir;
    not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  power   error run: power.macro_mw: fakeregfile_64x64 must be a macro
                of the layout, with a power above zero

The partition repeats every figure of r12. The top passes every check that
it judges, as in r13, and power and IR drop stay open under the locked
macro power entry, which names ``fakeregfile_64x64`` where the layout has
``fakeregfile_128x64``. The bench now carries the departure tries of
``reset_cache`` and ``reset_channel``, and the mutants survive as before:
11, 26 and 109 at the top, 27, 93 and 106 in the partition.

=========================== ============ ============ ============
top, worst slack (ps)       SS           TT           FF
=========================== ============ ============ ============
output setup                +46.7        +200.6       +287.9
hold, func                  +45.8        +31.5        +10.2
hold, shift                 +45.8        +23.3        +2.1
port skew, ``cache_clk``    33.5         29.1         28.4
=========================== ============ ============ ============

Port skew is the latest port register against the mean of the clock's
port registers, limit 55.6 ps, with none of the 2,554 over it. Setup to the
lockup latches reads 0 ps, as they borrow within their limit. On flip-flop
D pins the worst setup slack is +11.3 ps at SS (``u_lookup.lk_valid[0]``),
read by the layout tool's timer from the sign-off's SS parasitics with the
same constraints. The worst hold, +2.1 ps in shift mode at FF, is the flush
intake's ``wbf_addr[20]`` into a skid register, against an input delay of 0.
The top's cell area fell from 11,591 to 11,412 um2, and its hold-buffer
share from 9.02% to 8.22%. The first detailed route and the first repair
stage left 3 router violations, which the second repair stage cleared, and
the final database has none.

``make signoff`` then printed ``both levels pass and every own check
passes``, although the top's verdict is SIGNOFF OPEN, because the command
exits 0 on that verdict too. The target now fails unless each level's
verdict is SIGNOFF PASS, and it was not run again.

Own checks
----------

================================ ======================================
check                            result (run r15)
================================ ======================================
partition clock report, SS       skew 15.3 ps ``cache_clk``, 5.0 ps
                                 ``ch_clk``; insertion 177.1 / 138.1 ps
partition hold-buffer share      1.23% at each corner (limit 8%)
partition scan shift             16 chains, 528 flops longest, 0 errors
flat setup, SS                   met (latches borrow within limit)
flat hold, functional, SS/TT/FF  +55.8 / +30.6 / +13.1 ps
flat hold, shift, SS/TT/FF       +36.8 / +20.3 / +9.6 ps
cache_clk insertion, SS          579.5 ps (limit 595)
partition pins, SS               346.0 to 358.3 ps (plan 330)
skew through the hierarchy       83.3 / 67.9 / 63.7 ps (limit 100)
utilization, plain channel       partition 62.6%, top 40.5%, 11.88 um
SLVT share                       0.2% partition, 7.1% top
hold-buffer share, top           8.22% at each corner (limit 10%)
scan shift, top                  16 chains, 2,996 flops longest, 0 errors
four-state reset check           no unknown control output
================================ ======================================

Every own check passes. The partition pins are reached later than the
plan's design target of 330 ps, which the top clock report notes and
does not count as a miss, because the specification's limits are 595 ps
to every sink and 100 ps of skew.

Not run
-------

The two trials reached no sign-off. The fifth attempt's overflow was not
reproduced, so its cause is still unknown. No layout picture of the trials
was drawn, and the routed picture in ``runs/`` is that of r15.

After the run, a comment in the top's setup file changed (commit a440558),
so ``make backend-top`` rebuilt the top from its floorplan in the working
checkout. Its final netlist and GDS have the same SHA-256 sums as those of
r15, and ``make handoff`` then wrote the hand-off views of both levels. The
sign-off was not run again.
