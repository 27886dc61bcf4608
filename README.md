# Reedling-WBS

Reedling-WBS is the write-back scheduler of a server processor's memory-side
cache, built in ASAP7 for 900 MHz. It takes dirty lines from the cache on a
demand and a flush intake port, holds them in per-channel buffers of SRAM,
and drains them to four DDR5 channel controllers over credit links in their
own clocks. A lookup port returns a queued line to the cache's miss pipeline
at a fixed latency, and a rate controller paces the flush traffic of each
channel against its reported read latency. The block is placed twice on the
processor. It has two levels: the hardened partition `wbs_channel`, placed
four times, and `wbs_top` with the partitions, sixteen buffer macros and the
top logic.

![routed top](runs/wbs_top_route.png)

**Status: not signed off.** `make signoff` from a clean checkout of commit
38e5a17 into an empty build folder (run r17, which repeats run r15 with the
same netlists and GDS) gives SIGNOFF PASS for the partition `wbs_channel`
and SIGNOFF OPEN for the top. The top's whole
sign-off passes every check that it judges, among them every setup, hold,
slew, load and port skew item in both modes at SS, TT and FF, DRC, LVS,
crossings, gate-level simulation and mutants. Power and IR drop stay open,
because the locked limits name a macro that is not built, so the top's verdict
is SIGNOFF OPEN, not SIGNOFF PASS. Every own check passes, `cache_clk`
insertion (579.5 ps) and skew through the hierarchy (83.3 ps) among them,
since the top's clock cells were made SLVT and the macros' read clocks moved
ahead of the register trees' delay buffers (`runs/r15_top_clock.rst`). The
outline is still 5.03 to 1 against the specification's 6 to 1, missed by
four outlines. The fourth, a longer strip at 6.11 to 1, took `cache_clk` about
42 ps later to its latest register and did not route
(`runs/r16_wide_strip.rst`). Every open item stands in `signoff/pending`.

**RTL freeze** is declared on the RTL of commit f27651f. One change has been
made since, with its reason from the top's sign-off report: the partitions'
scan inputs are tied to 0 in the RTL (commit 87dcc46), because the rtl and
equiv checks found them driven by the stitched chains in functional mode.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

Figures of both levels are from run r15, `make signoff` from a clean
checkout of commit 806e89d into an empty build folder: the sign-off command
on each level and the project's own checks on extracted parasitics of both
levels. Run r17, the same target on commit 38e5a17, built the same
netlists and GDS and gave the same figures. The partition's figures equal
those of its earlier whole sign-offs (r12, r14). Figures that rest on the SRAMs' typical-only timing model are
estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition setup, every mode and corner | WNS >= 0 | +85.6 ps, TNS 0 | r15 |
| partition hold, SS / TT / FF, both modes | >= 0 | +7.8 ps worst (sign-off) | r15 |
| partition hold buffers and delay cells | < 8% of cell area | 1.23% at each corner | r15 |
| partition skew per domain | <= 80 ps | 15.3 ps `cache_clk`, 5.0 ps `ch_clk` (SS) | r15 |
| partition insertion delay | <= 350 ps (design target 200) | 177.1 ps `cache_clk`, 138.1 ps `ch_clk` (SS, worst sink) | r15 |
| partition starting utilization | 58% | 58.0% (62.6% routed) | r02, r15 |
| partition static IR drop | <= 0.5% | passes the sign-off's check | r15 |
| SLVT share | <= 28% of cells | 0.2% partition, 7.1% top | r15 |
| plain channels between partitions | <= 12 um | 11.88 um | r15 |
| top setup, every mode and corner (sign-off, partition by its views) | WNS >= 0 | +11.3 ps at SS on flip-flops (layout timer on the sign-off's parasitics), output setup +46.7 ps (estimate); lockup latches borrow within their limit | r15 |
| top hold, SS / TT / FF, both modes (sign-off) | >= 0 | +2.1 ps worst, shift at FF (estimate) | r15 |
| top port registers within 5% of their mean | <= 55.6 ps (`cache_clk`) | 33.5 ps at SS, 29.1 at TT, 28.4 at FF | r15 |
| top setup, flat across both levels, SS | WNS >= 0 | met (estimate) | r15 |
| top hold, flat, functional, SS / TT / FF | >= 0 | +55.8 / +30.6 / +13.1 ps (estimate) | r15 |
| top hold, flat, shift, SS / TT / FF | >= 0 | +36.8 / +20.3 / +9.6 ps, scan flops' D pins untimed while `scan_en` is 1 (estimate) | r15 |
| top slew, capacitance, port buffers (sign-off) | Liberty and SDC limits | pass | r15 |
| top global route | no overflow | none | r15 |
| top detailed route | no violations | none after the last repair stage (3 left by the first route and the first repair, cleared by the second) | r15 |
| top DRC (sign-off deck, 159 of 793 windows) | no rule beyond a stock block's | pass | r15 |
| top static IR drop | <= 2.5% | not judged: the locked limits name a macro that is not built | r15 |
| top hold buffers and delay cells | < 10% of cell area | 8.22% at each corner | r15 |
| `cache_clk` skew through the hierarchy | <= 100 ps | 83.3 ps at SS, 67.9 at TT, 63.7 at FF | r15 |
| `cache_clk` insertion from the top pin | <= 595 ps | 579.5 ps at SS to the latest sink; partition pins at 346.0 to 358.3 ps against the plan's 330 | r15 |
| outline | 6:1 strip | 604.6 x 120.2 um, 5.03:1 (not met; 676.3 x 110.7 um at 6.11:1 in r16 did not route) | r10, r16 |
| lookup answer, first beat | 6 and 7 cycles | asserted on every lookup of every testbench run | bench |
| intake, both ports on different channels | >= 990 lines per 1000 cycles | 1000 | bench, workload |
| link on a saturated channel | >= 495 lines per 1000 `ch_clk` cycles | 499 | bench, workload |
| cells | about 24,000 per partition, 17,000 top | 23,788 partition, 36,677 top (synthesized, as the sign-off counts) | r15 |

## Documents

The specification is in `doc/` (reStructuredText): `spec.rst` (levels, units,
data flow, clocks, floorplan and the derived sizes), `interface.rst` (ports,
registers and ordering rules of both levels), `integration.rst`,
`design_review.rst`, `verification.rst` and `protocol_model.rst`. Run records
are in `runs/`.

## Building and testing

The test command is `bash .ci/run`: the sign-off command's function checks
of both levels (lock, design, testbench, coverage and mutants), the partition's
synthesis and flow through placement with its constraint and supply checks,
the equivalence proof of the placed partition and its bad input, the
floorplan check and its bad input, and the early sign-off of both levels.

| target | what it does |
|---|---|
| `make bench` | every testbench run in the simulator (`make bench-verilator` in Verilator) |
| `make xcheck` | four-state run: no control output unknown after reset |
| `make hold-margin` | every testbench run with a probe of the scheduler's pending hold timer: margin of a hold left over from before a clear |
| `make model` | the Murphi models of the ordering rules and the reset handshake (outside CI) |
| `make synth-channel`, `make synth-top` | synthesis of each level at the slow corner |
| `make place-channel`, `make place-top` | floorplan, power grid, scan flop swap and placement |
| `make equivalence-channel` | placed partition netlist against the RTL |
| `make early-channel`, `make early-top` | early sign-off of the constraints and taps |
| `make backend-channel` | partition scan, clock trees, hold repair, routing, GDS, timing views per corner, and its own checks |
| `make backend-top` | the same for the top, on the partition's views |
| `make checks-top` | own checks across both levels: flat timing, clock report, utilization and channels, SLVT share, hold-buffer share, scan shift |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the own checks; fails unless every step passes and each level's verdict is SIGNOFF PASS, so it fails while the top is SIGNOFF OPEN |
| `make check-cases` | the bad inputs of `tests/cases/`, each of which must fail its own check with the expected message |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and constraints of both levels, in `build/handoff` |
| `make pictures` | the small layout pictures of `runs/` |

Outputs go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff` (version 1.6 or later), which
is the project's sign-off, and the team's synthesis, layout, simulation and
equivalence tools named in `tools/README.rst` with their versions and the
step each one runs. Open tools do the rest: OpenROAD (pictures and checks),
Verilator (the testbench, as the sign-off command runs it), KLayout, Yosys,
rumur (`make model`), ImageMagick (`make pictures`), Python 3 and make. The
kit is ASAP7 from the OpenROAD flow scripts' platform folder
(`$FLOW_HOME/platforms/asap7`), read in place.
