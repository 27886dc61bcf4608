r21: the 6 to 1 strip meets its clock limits, and fails IR drop, slew and one crossing
=====================================================================================

Run r19 built a 6 to 1 strip (673.7 by 111.2 um) that routed cleanly, but
its ``cache_clk`` reached the latest sink at 620.5 ps against 595, with
102.2 ps of skew against 100. This run found where that time went, changed
the top's clock tree, and ran ``make signoff SIGNOFF_ARGS=--record`` from a
fresh clone of commit c3db7cf into an empty build folder (11:58 to 14:01
UTC, -j 4, 8 threads for the partition and 7 for the top).

Cause
-----

A probe timed each clock gate of r19's top at its CLK pin and at its
registers, on the tree stage's estimates and on the routed extraction. The
latest registers were the intake skids, the lookup and the staging of
``u_buffer0`` and ``u_buffer1``, all in the two inner quarters between a
buffer pair and the strip's centre. Their gates hung on a tap of the pair
buffer's net, so their clock ran from the centre out to the pair buffer and
back toward the centre. From the tree stage to the routed top, the gates'
CLK pins came 63 to 80 ps later, and most of it lay in the arms of the H::

  cell (r19, routed, SS)      output (ps)   its net's wire (um)
  cache_clk_trunk3                 190.6        85.2
  cache_clk_centre                 232.7       350.6
  cache_clk_pair0                  318.8       251.2
  cache_clk_gates1                 370.5         0.4

The centre drove both arms, and each pair buffer 250 um of wire, at 0.51
ps/um against 0.35 ps/um on the repeated trunk.

Fix
---

``flow/wbs_top/cts.tcl`` now puts a repeater halfway along each arm of the
H, and the register and gate taps of the two inner quarters hang on that
repeater. The balance target is the mean of the gated branches, or the
partitions' registers where those end later, because a partition can only
be delayed. The partition was set to an aspect of 0.44 and the south band
to 16 rows, as in r19's second build.

================================== ============ ============ ============
top, SS                            r20 (5 to 1) r19, 2nd     r21
================================== ============ ============ ============
outline (um)                       596.8x118.8  673.7x111.2  673.7x111.2
tree stage, latest register (ps)   506.4        551.1        506.2
tree stage, spread (ps)            47.7         59.4         35.5
routed, partition pins (ps)        323.1-329.5  369.9-388.9  351.6-361.1
routed, latest sink (ps)           550.5        620.5        544.2
routed, skew (ps)                  82.4         102.2        45.5
================================== ============ ============ ============

The own clock report passed at every corner (skew 45.5, 39.9 and 36.7 ps at
SS, TT and FF). The partition pins are reached after the plan's 330 ps, a
note of the report and not one of its limits, because the partition takes
173.5 ps inside against its budget of 200.

Sign-off
--------

The partition passed (26 passed). The top failed three checks::

  FAIL  crossings    13 of 14 items passed
    fail unlisted/func: 1 crossings with no [[crossing]] entry:
    u_clocking.u_apb_rst_sync.u_sync.stage2 (apb_clk) to scan_out[15] (cache_clk)
  FAIL  electrical   11 of 13 items passed
    fail slew/func/SS: 4 pins over; worst u_buffer0.g_entry[2].high_q[4]$_DFF_P_/SI
    0.3315 ns (at most 0.32), _43549_/C2 0.3266 ns (at most 0.32)
  FAIL  ir           0 of 2 items passed
    fail drop/VDD: 3.6569 % (at most 2.5), 25.6 mV at u_buffer0.u_sram3.gen_macro.u_regfile
    fail drop/VSS: 3.2803 % (at most 2.5), 23 mV at u_buffer0.u_sram3.gen_macro.u_regfile
  SIGNOFF FAIL wbs_top (not signed off): 26 passed; failed: crossings, ir, electrical

Every other check passed, among them setup (0 ps at the lockup latches),
hold (+4.9 ps, shift mode at FF), `cache_clk` port skew (31.3, 35.0 and 35.3 ps at SS, TT and FF, against 55.6), power
(140.8 mW) and DRC. Flat timing, the hold-buffer share (7.93%), the SLVT
share (9.2% at the top), the floorplan report (channel 11.88 um, partition
58.0% at the start and 62.6% routed) and the scan shift simulation passed.

* IR drop: all eight upper buffer macros were the worst nodes, and the lower
  ones 8 mV better. The macros' M5 straps meet the grid at the M6 straps,
  which stand 10.8 um apart from the core's edge. The lower macro row (10.8
  to 38.8 um) crossed three VDD straps, and the upper row (38.88 to
  66.88 um) two, where r20's rows crossed three each. The worst cell away
  from the macros dropped 2.18%.
* Slew: no stage after global route repairs slew, and the hold cells of the
  fast corner's round lengthened a few scan and logic nets.
* Crossing: every chain ends on its apb_clk slice, and chain 15's slice
  ended on the second stage of the apb_clk reset synchronizer, which the
  check could not match to a listed crossing. Chains that end on other
  synchronizers passed, as in r20.

The next commit (d7b003a) starts the M6 straps 1 um above the lowest buffer
macro, so that each macro row crosses three, sizes up the drivers of slow
pins in each slow-corner ECO round, and moves a synchronizer that ends an
``apb_clk`` slice to its front. Run r22 tried it.

Neither commit is merged, since the top is not signed off on them. They
stand on the branch ``six-to-one``, and the strip stays at 5.02 to 1
(``signoff/pending``, row top_aspect).
