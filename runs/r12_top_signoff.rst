r12: top grid with M2 rails, repair margins, and the sign-off from a clean checkout
===================================================================================

The top was rebuilt from its power grid to GDS and timing views at 7
threads, with the scripts of commit 5573507, on the unchanged partition
(its GDS, LEF and Liberty were again byte for byte those of r09). ``make
signoff`` then ran from a fresh clone of commit 5494739, with the build
folder of the same content, so each stage whose inputs had not changed was
kept; it ran the sign-off command on both levels with ``--record`` and then
the own checks.

Causes and fixes
----------------

V1 spacing. The 55 V1.S.3 markers of r10 lay between V1s inside scan flops
and the V1 arrays where the top's M1 rails met its M5 straps. Those arrays
ended their M2 2 nm past the outer cuts, so the deck asked 30 nm corner to
corner, and the pairs stood 27.2 nm apart. The top grid now has M2 rails
under the M1 rails, joined M1 to M2 to M5, as the partition's grid has had
since r06. Every grid V1 then has a full M2 end cap, and such pairs come
under the 27 nm rule for one end-capped V1. The V1 keep-outs of r10 had to
go with it: around the rails' arrays they covered the pins beside every
rail, and the first route with both left 376 violations after three mend
rounds, 229 of them cut spacing against the keep-outs. Without the
keep-outs the top routed clean after three mend rounds (106, 105 and 2
nets).

Return scan links. The setup misses of r11 were the paths from each
partition's ``scan_out`` back across the strip into the lockup latch beside
the register file, 550 um of wire in twelve BUFx2 repeaters. The latch
borrows into its transparent phase, and the layout tool's extraction read
the link 33 ps faster than the sign-off's did (1,663 ps against 1,696 ps at
the latch, with the same timer reading either parasitics file), so the
repair saw the borrow within its limit while sign-off did not. The repair
stages now allow the lockup latches 480 ps of borrowing, where sign-off
allows 510.

Hold at FF. The last slow-corner repair resizes cells on the intake inputs
and took about 10 ps of fast-corner hold there, which left 3 ends at
-4.8 ps in r11. The FF repair stage now aims 30 ps past zero instead of 20.

A repair of slew and load in the slow-corner stages was tried and dropped:
on the routed layout it found 525 slew violations and 1,864 long wires from
its own estimates, inserted 6,124 buffers, and the route then failed with
2,354 violations.

Repair stages
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - cells added
     - nets routed again
     - before (setup / hold, ps)
     - after
   * - eco1
     - SS
     - 1
     - 95
     - -49.0 / +11.7
     - met / +24.6
   * - eco2
     - TT
     - 20
     - 41
     - met / +6.0
     - met / +20.8
   * - eco3
     - FF
     - 8,022
     - 16,421
     - met / -19.3
     - met / +28.8
   * - eco4
     - SS
     - 0
     - 250
     - -167.2 / +50.8
     - met / +50.9

These figures are the layout tool's own, on its extraction, with the lockup
latches held to 480 ps of borrowing. The FF stage's higher aim cost 8,022
hold cells against 1,513 in r11, and the top's hold-buffer share rose from
4.81% to 9.07%, under the 10% limit.

Sign-off of slack and electrical alone
--------------------------------------

Before the clean-checkout run, the sign-off command ran on this layout with
``--only slack,electrical,parasitics,drc``. Every setup, hold, slew and load
item passed, and the only failures were the pending rows of r11 under which
nothing failed any more. The V1.S.3 row failed the same way: the deck found
no marker of a judged rule in its 159 windows.

=============== ======== ======== ========
worst slack, ps SS       TT       FF
=============== ======== ======== ========
setup, func     +13.3    +180.5   +273.2
hold, func      +53.9    +31.9    +9.3
hold, shift     +53.9    +23.0    +1.1
=============== ======== ======== ========

Setup counts flip-flop ends. The lockup latches borrow within their limit,
where the timer reports 0 slack.

Clock insertion, a third attempt
--------------------------------

The top's ``cache_clk`` insertion (674.8 ps at SS in r10, against 595 ps)
and its skew through the hierarchy (111.3 ps, against 100 ps) were tried a
third time on a copy of the r12 placement, from the clock tree stage on.
Behind each clock gate the tree builder had built a tree four levels deep,
which ended about 165 ps after the gate, and every other branch was then
delayed to the gated branches' mean. In the trial each gate was made larger
(ICGx3, which repair raised further) and drove its registers in groups of
about 48, each from a BUFx12f at the group's middle, with no tree of their
own. The branches were balanced to the later of the gated mean and the
partitions' registers, and a gate's delay buffer was a BUFx12f, since a
BUFx4f there slowed the groups behind it by about 50 ps. The read clock
buffers of the SRAMs became BUFx12f.

================================= ============== ==============
figure at SS                      r10            trial
================================= ============== ==============
tree stage, latest register       628.3 ps       568.1 ps
tree stage, latest read clock     646.3 ps       550.1 ps
partition pins, extracted         412.5-440.0 ps 355.7-366.2 ps
insertion, extracted              674.8 ps       617.9 ps
skew through the hierarchy        111.3 ps       112.9 ps
================================= ============== ==============

The extracted figures of the trial come from the project's clock report
after the FF repair stage, whose cells do not touch the clock nets. The
trial missed both targets. The latest top registers are still the gated
groups whose registers are spread along the band, and the top's own
registers spread over 103 ps (514.7 to 617.9 ps), while the partitions'
registers arrive within 15 ps of each other. Its last slow-corner repair
inserted 1,083 buffers in one step and the route behind it did not
converge (15,663 violations in its first passes), so it was stopped, and
its scripts were not taken into the flow.

The whole sign-off from a clean checkout
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
5494739 (08:10 to 11:30 UTC, -j 4). It kept every layout stage, whose inputs
were unchanged, and merged the GDS again.

::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
  SIGNOFF FAIL wbs_top (not signed off): 25 passed; failed: crossings, clocks;
    open: power, ir
  FAIL  crossings  fail other/u_control.u_regfile.*: u_clocking.u_apb_rst_sync.u_sync.stage2:
                   matches no crossing that an earlier entry has not taken
  FAIL  clocks     fail port_skew/func/SS/cache_clk: 0.064871 ns (at most 0.05555),
                   u_intake.u_demand_skid.g_slot[1].high_q[152]$_DFF_P_/CLK at 0.724,
                   mean 0.6591; 247 of 2554 port registers over
  PASS  drc        3 of 3 items passed
  PASS  slack, electrical, lvs, routing, gatesim, mutants, equiv, rtl, ...

DRC passes: the deck found no marker of a judged rule in its 159 windows,
where r10 had 55 of V1.S.3.

Crossings. The scan chains are ordered by placement, and in this layout no
chain ends on the ``apb_clk`` reset synchronizer's second stage any more, so
the configuration's entry for the chain ends named a flop that ends none.
The entry now names the register file alone, and a run of crossings alone on
the same layout passed (14 of 14). The whole run was not repeated.

Port skew. All 247 port registers over the limit are the demand skid's high
halves, behind two ICGx1 gates whose trees are four levels deep. The gate
sees a 46 ps slew from a BUFx6f leaf and drives its tree root at 68 ps of
slew, and those registers arrive 10 to 15 ps past the 5% window round the
mean of 0.659 ns. r10 passed this item, so the fast-corner hold cells and
the repair's moves round them are the likely cause, which was not
established. A clock ECO on the routed database that enlarges these gates
is the next fix; it was not reached in this round.

The own checks, on the same build:

================================ ======================================
check                            result (run r12)
================================ ======================================
flat setup, SS                   met (latches borrow within limit)
flat hold, functional, SS/TT/FF  +36.8 / +11.5 / -6.2 ps (FF fails)
flat hold, shift, SS/TT/FF       -48.3 / -31.0 / -53.3 ps (fail)
cache_clk insertion, SS          704.2 ps (fails 595)
partition pins, SS               419.6 to 441.6 ps
skew through the hierarchy       133.7 / 98.1 / 79.1 ps (SS fails 100)
utilization, plain channel       partition 62.6%, top 41.2%, 11.88 um
SLVT share                       0.2% partition, 6.2% top
hold-buffer share, top           9.07% at each corner (limit 10%)
hold-buffer share, partition     1.23% at each corner (limit 8%)
scan shift, top                  16 chains, 2,996 flops longest, 0 errors
scan shift, partition            16 chains, 528 flops longest, 0 errors
four-state reset                 no unknown control output
================================ ======================================

Insertion and skew grew from r10 (674.8 and 111.3 ps): the pins are reached
at about the same time, and the top's own registers later. The cause was not
established in this round.

Not run: the hand-off target on this layout, a whole sign-off with the
corrected crossing entry, and the clock ECO.
