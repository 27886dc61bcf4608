r14: the whole sign-off from a clean checkout, and the top's clock cells in SLVT
================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
4d8d9bc (18:07 to 21:00 UTC, -j 4), with the build folder of run r13, so
each stage whose inputs had not changed was kept. The top's final database
and the GDS merges of both levels, whose rules then went by date, ran again
and wrote the same files. It ran the sign-off
command on both levels and then the own checks. Beside it, a fifth attempt
at the top's ``cache_clk`` insertion and skew was built twice in a build
folder of its own, from the floorplan on, by ``make backend-top``.

The whole sign-off
------------------

::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN wbs_top (not signed off): 27 passed; open: power, ir;
    not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  power   error run: power.macro_mw: fakeregfile_64x64 must be a macro
                of the layout, with a power above zero

Both levels give the figures of their previous whole sign-off (partition
r12, top r13), and the figures that ``--record`` wrote to ``signoff.csv``
are unchanged. Mutants survive as before: 11, 26 and 109 at the top, and
27, 93 and 106 in the partition. Power and IR drop at the top stay open
under the locked macro power entry, which names ``fakeregfile_64x64`` where
the layout has ``fakeregfile_128x64``.

Own checks
----------

The partition's own checks ran before its sign-off and the top's after both
sign-offs, as ``make signoff`` orders them. It ended ``signoff: failed:
own-checks``, on the top clock report alone.

================================ ======================================
check                            result (run r14)
================================ ======================================
partition clock report, SS       skew 15.3 ps ``cache_clk``, 5.0 ps
                                 ``ch_clk``; insertion 177.1 / 138.1 ps
partition hold-buffer share      1.23% at each corner (limit 8%)
partition scan shift             16 chains, 528 flops longest, 0 errors
flat setup, SS                   met (latches borrow within limit)
flat hold, functional, SS/TT/FF  +45.5 / +33.5 / +12.1 ps
flat hold, shift, SS/TT/FF       +36.8 / +20.3 / +9.6 ps
cache_clk insertion, SS          692.0 ps (fails 595)
partition pins, SS               419.6 to 441.6 ps
skew through the hierarchy       121.5 / 84.8 / 71.2 ps (SS fails 100)
utilization, plain channel       partition 62.6%, top 41.2%, 11.88 um
SLVT share                       0.2% partition, 6.2% top
hold-buffer share, top           9.02% at each corner (limit 10%)
scan shift, top                  16 chains, 2,996 flops longest, 0 errors
four-state reset check           no unknown control output
================================ ======================================

A rebuild from synthesis
------------------------

After the final database and the GDS merge were made content-driven
(commit 2c88a1e), ``make gds-channel gds-top`` in the working checkout
rebuilt both levels from synthesis on (21:07 to 21:41 UTC, 8 threads for
the partition and 7 for the top), although the synthesis hashes were
unchanged. The cause was not found, and the same command from a fresh
clone on a copy of the build folder rebuilt nothing. Every stage repeated
its r13 figures, and the final netlists and GDS of both levels have the
same SHA-256 sums as the hand-off views of r13, so the committed files
rebuild the signed-off databases exactly.

A fifth attempt at insertion and skew
-------------------------------------

At SS on the r13 layout, cell delay is most of the way from the
``cache_clk`` pin to a sink. The trunk's BUFx12f stages took 40 to 59 ps
each and the H-tree's crossbar stage 80 to 90 ps (early and late), the
clock mux 35 to 46 ps, and the tree behind a staging clock gate about
140 ps in four levels. The kit's Liberty gives an SLVT BUFx12f 16 to
17% less delay than the LVT one at the same slew and load. The trial made
every clock cell of the top SLVT: trunk and H-tree buffers, the tree
builder's buffers, the read and write clock drivers of the macros, the
clock gates, and in its second build also the clock muxes and the delay
buffers that balance the branches.

================================ ============== =========== ===========
``cache_clk`` at SS, ps          r13            SLVT, 1st   SLVT, 2nd
================================ ============== =========== ===========
tree stage, latest register      628.3          517.8       517.3
tree stage, latest read clock    646.3          536.7       529.7
tree stage, partition pins       377.2-391.5    310.0-313.9 306.2-310.1
routed, latest sink              705.0          not read    607.1
routed, partition pins           419.6-441.7    not read    349.6-387.4
routed, skew through hierarchy   134.4          not read    107.3
fast-corner hold repair          7,983 cells    9,008 cells 7,884 cells
its global route                 routed         overflow    overflow
================================ ============== =========== ===========

The routed figures are the top clock report on the routed database before
repair, from its SS extraction, for both layouts alike. (On r13 the first
repair's gate sizing then brought the latest sink to 692.0 ps.)

The first build failed the fast-corner repair. Its worst shift-mode hold
at FF was -36.6 ps, from the register file's ``apb_clk`` branch into the
rate controller's ``cache_clk`` registers. That branch runs through 22 LVT
delay buffers and an RVT mux. Between its early arrival and the SLVT tree's
late arrival at the rate controller there were 172 ps at SS and still
172 ps at FF, where on r13 the same window had shrunk from 171 ps at SS to
136 ps at FF, so the fast corner lost the 36 ps that r13 had gained there.
The repair inserted 9,008 hold cells, and the
global route around them then reached 982% of capacity in the south band
near (430.9, 3.4) um. The second build made the muxes and the delay buffers
SLVT too. Its fast-corner repair needed 7,884 hold cells, fewer than r13's,
but its global route still ended with overflow (at most 15 horizontal and
9 vertical tracks on one edge), at 162% of capacity near (131.1, 6.8) um, where the write staging of ``u_buffer0`` and ``u_buffer1``
stands in the gap between ``u_channel0`` and its macros. In r13 the same
spot reached 507% and was cleared by the router.

In both builds the H-tree's centre net was routed round by the die's north
edge (up to y = 119.9 um, against 76.4 to 78.9 um in r13), which made the
east partitions' pins 33 ps later than the west ones. Even the routed
figures before repair miss both limits (607.1 ps against 595, 107.3 ps
against 100), so the trial was not taken into the flow.

Not run
-------

The SLVT trial reached no routed database past its fast-corner repair, so
no sign-off or own check ran on it. After the rebuild from synthesis, the
sign-off and the own checks were not run again, since the files they read
are the same.
