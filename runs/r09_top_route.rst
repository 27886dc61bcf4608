r09: top routed clean
=====================

The top was taken from floorplan to GDS and timing views on the routed
partition, at 7 threads. The partition itself was rebuilt on a new machine
from the same scripts and signed off whole again (SIGNOFF PASS, setup
+85.6 ps, hold +7.8 ps, as in r07). The first top run on the layout of
commit 50ac200 repeated r08 exactly, with 4,076 routing violations.
Trials then ran side by side in separate checkouts, and the final layout is
that of commit 93f4b14.

Causes and fixes
----------------

The worst functional path at global route (-199 ps at SS) ran from a
``cache_clk`` lockup latch to the first flop of the next chain segment, 470
ps of repeaters away. The latch stood beside the element that launched into
it, so the long wire fell into the half cycle after the falling edge. Each
latch now stands beside the element that it feeds, and the wire ahead of it
may borrow into the transparent phase. Functional setup at global route rose
to -31 ps on the first trial.

The routing violations were end-of-line keep-out, shorts and end-of-line
spacing on M2 and M4 at the band's centre. The router reported more nets than
tracks there, over cells of the intake skids (SDFHx1) and their selection
logic (OA331x1, OA22x2). The global route had been given every track.

.. list-table::
   :header-rows: 1

   * - trial
     - violations left
     - note
   * - r08 layout (band at 50% of its tracks, pins at 0.192 um)
     - 4,076
     - the router stopped after 2 rounds
   * - north pins at 0.384 um, lockup latches moved
     - 7,237
     - the hot spots followed the skids, which now stood apart
   * - as above, a fifth of every layer held back in global route
     - 5,047
     -
   * - pins at 0.192 um, a fifth held back, skid cells padded by 4 sites
     - 1,184
     - a target density of 0.45 instead was judged worse at placement
       (5,776 violations foretold against 3,733)
   * - as above, padding of 8 sites
     - 1,690
     - longer wires, functional setup -123 ps at global route
   * - padding of 8 sites, OA331x1 and OA22x2 padded by 4
     - 1,897
     -
   * - padding of 4 sites, band sized for 45% of its tracks (41.9 um)
     - 0
     - kept

The taller band makes the outline 604.6 x 120.2 um (5.03 to 1), further from
the specification's 6 to 1. A repair pass of the router on the 1,690 left by
one trial mended only 42.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - func setup at SS (ps), global route
     - -199.0
     - -44.8
   * - hold at global route, SS / TT / FF, func (ps)
     - +29.7 / +17.7 / +10.7
     - +23.3 / +16.2 / +10.5
   * - hold at global route, SS / TT / FF, shift (ps)
     - +29.7 / +17.7 / +4.0
     - +23.3 / +16.2 / +6.0
   * - detailed route
     - 4,076 violations
     - none, no antenna violation
   * - partition pins / read clocks at the tree stage (ps)
     - 361 to 362 / 573 to 607
     - 360 to 368 / 571 to 599
   * - outline (um)
     - 604.6 x 116.4
     - 604.6 x 120.2

Own checks on the routed top, with extracted parasitics of both levels
(``make checks-top``):

::

  scene     group         setup_wns    setup_tns   hold_wns     hold_tns
  func_SS   cache_clk          -6.1         -6.1       23.2          0.0
  shift_SS  scan_clk         4029.4          0.0      -39.0     -38281.0
  func_FF   cache_clk           0.0          0.0        1.4          0.0
  shift_FF  scan_clk         4294.9          0.0      -41.1     -21658.9

  all          SS   43889    550.5    650.8 skew 100.3
  MISS cache_clk skew through the hierarchy 100.3 ps over 100.0
  MISS cache_clk insertion 650.8 ps over the limit of 595.0

  corner  cells   hold_um2   cell_um2   share   limit
  SS       4527      375.7    11027.5   3.41%   10.0%

Flat timing misses shift hold at every corner. All 1,956 failing ends at SS
are D pins, none a scan input: the crossing FIFO's storage on the
partition's ``cache_clk`` tree into the link registers on its ``ch_clk``
tree, which in shift mode both run on ``scan_clk`` but reach the partition
through the H-tree and through the channel's multiplexer on the south edge.
While ``scan_en`` is high every flop takes its scan input, so the D pins
capture nothing in shift. Neither level's own timing sees these paths, since
each partition's view places both clock ports at one arrival.

The extracted ``cache_clk`` insertion is about 60 ps over the tree stage's
estimate at every sink, and reaches 650.8 ps at SS.

Whole sign-off of the top
-------------------------

``signoff run signoff/wbs_top.toml -j 4`` on the layout of commit 93f4b14,
after the partition's own run had passed on the same GDS. It passed lock,
size, design, placement, grid, coverage, lvs, bench, macros, routing,
corners, mutants (the three listed survivors), levels and goals, and failed
or could not judge the rest:

::

  SIGNOFF FAIL wbs_top (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure,
  crossings, power, ir, drc, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, record

  ERROR rtl, structure, crossings, equiv, power, ir   yosys: Cannot add cell `\cache_clk_centre'
        because a signal with the same name was already created
  ERROR gatesim      12 of 13 items passed (the final netlist's build, same error)
  FAIL  drc          3 of 4 items passed
        fail rule/V1.S.3: 140 of 'Min. corner-to-corner spacing between two V1 instances'
  ERROR sdc, exceptions, constrained, clocks
        error run: openroad had not finished after 60 minutes

  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 149 pins over; worst _38407_/A1 1.643 ns (at most 0.32)
        fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_clk, cache_clk, ch_clk0, ...
  FAIL  parasitics   0 of 3 items passed
        fail SS: 26 of 69679 loaded nets have no or partial parasitics (unrouted or open?): cache_clk_centre, ...
  FAIL  slack        32 of 36 items passed
        fail setup/func/SS: -0.009482 ns, wbf_addr[4] to u_intake.u_flush_skid.g_slot[1].channel_q[0]$_DFF_P_/D
        fail hold/shift/SS: -0.11571 ns, u_control.u_rate_ctrl.snapshot_value[17]$_DFFE_PP_/QN to
             u_control.u_regfile.apb_prdata[17]$_SDFF_PP0_/D; 219 of 31355 endpoints miss

The slew misses sit on two nets that the flow never repaired: the inverted
``scan_mode`` that selects every clock multiplexer along the strip, driven
by one INVx1, and the root of the ``scan_en`` tree, whose first-level
buffers span the strip. The 26 nets without parasitics are the trunk, H-tree
and ``scan_clk`` nets, each named like the buffer that drives it. The other
clock nets, whose names differ from their drivers', have parasitics, so the
shared name is the likely cause. The trunk delays in the shift
hold path are therefore those of bare pins, and the shift hold figure is not
yet a measure of the layout. The clock ports meet their multiplexers with no
buffer, because the port buffering leaves clock inputs out.

The same shared names stopped every check that reads the routed netlist. The
constraint audit ran out of time, and the clock multiplexers, whose select
inputs stand ahead of the clocks' reference pins, are the first suspect.

A trial on the same layout renamed the 28 nets and put a buffer between each
functional clock port and its multiplexer (commit 56ba2dd). There the
sign-off's parasitics passed at every corner and port_buffers passed, while
the slew misses stayed (144 pins at SS, worst 1.733 ns), and the router left
58 violations, so that layout was not carried on.

The scan shift simulation of the routed top passed all 16 chains (longest
2,996 flops, 1,111 bits compared, no error) in 47 minutes at 4 threads,
after a first run was stopped at its 15-minute limit. Its check then failed
on the simulator's closing warning line, which now no longer hides the
result. It has not been seen to fail on a damaged top netlist.

Not run: ``make signoff`` end to end from a clean checkout (its steps were
run one by one), the hand-off target, and the top's timing views against the
flat figures.
