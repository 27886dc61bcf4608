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

**Status: not signed off.** The partition `wbs_channel` passes its whole
sign-off (SIGNOFF PASS, run r09; its layout has not changed since). The top's
whole sign-off of run r10 passed 20 checks, among them every setup and hold
item in both modes at SS, TT and FF, slew and load, parasitics, the
constraint audit, LVS, gate-level simulation and mutants, and failed on its
configuration's missing crossing and unread-input entries, on the partitions'
scan inputs against the RTL, on 55 V1.S.3 markers and on power and IR drop,
which the locked limits keep from running (`runs/r10_top_signoff.rst`). The
entries were written and the scan inputs gated since; on the rebuilt top
(run r11) structure, crossings, equiv and rtl pass, while setup misses by
14.0 ps on 7 ends, shift hold at FF by 4.8 ps and one pin's slew by 3 ps.
Every open item stands in `signoff/pending`. `make signoff` has not yet been
run end to end from a clean checkout; its steps were run one by one.

**RTL freeze** is declared on the RTL of commit f27651f. One change has been
made since, with its reason from the top's sign-off report: the partitions'
scan inputs are tied to 0 in the RTL (commit 87dcc46), because the rtl and
equiv checks found them driven by the stitched chains in functional mode.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

Partition figures are from its whole sign-off, which passed (run r09, layout
of commit 50ac200, the same figures as run r07). Top figures are from the
routed top of run r10 (layout of commit 83bc338): its whole sign-off and the
project's own checks with extracted parasitics of both levels, unless the
row names run r11 (commit 2244b35, some sign-off checks only). Figures that
rest on the SRAMs' typical-only timing model are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition setup, every mode and corner | WNS >= 0 | +85.6 ps, TNS 0 | r09 |
| partition hold, SS / TT / FF, both modes | >= 0 | +7.8 ps worst (sign-off); +41 / +21 / +10 ps functional at global route | r09 |
| partition hold buffers and delay cells | < 8% of cell area | 1.23% at each corner | r09 |
| partition skew per domain | <= 80 ps | 15 ps `cache_clk`, 5 ps `ch_clk` (SS) | r09 |
| partition insertion delay | <= 350 ps (design target 200) | 177 ps `cache_clk`, 138 ps `ch_clk` (SS, worst sink) | r09 |
| partition starting utilization | 58% | 58.0% (62.6% routed) | r02, r09 |
| partition static IR drop | <= 0.5% | passes the sign-off's check | r09 |
| SLVT share | <= 28% of cells | 0.2% partition, 5.7% top (routed) | r09, r10 |
| plain channels between partitions | <= 12 um | 11.88 um | r10 |
| top setup, every mode and corner (sign-off, partition by its views) | WNS >= 0 | met (estimate); -14.0 ps on 7 ends in r11 (not met) | r10, r11 |
| top hold, SS / TT / FF, both modes (sign-off) | >= 0 | met, +1.2 ps worst (estimate); -4.8 ps shift FF on 3 ends in r11 (not met) | r10, r11 |
| top setup, flat across both levels, SS | WNS >= 0 | met (estimate) | r10 |
| top hold, flat, functional, SS / TT / FF | >= 0 | +25.7 / +7.9 / -3.0 ps (FF not met, estimate) | r10 |
| top hold, flat, shift, SS / TT / FF | >= 0 | -28.0 / -28.1 / -49.3 ps on the partitions' own crossings (not met) | r10 |
| top slew, capacitance, port buffers (sign-off) | Liberty and SDC limits | pass; one pin 0.3227 ns over 0.32 in r11 (not met) | r10, r11 |
| top global route | no overflow | none | r10 |
| top detailed route | no violations | none after one mend round, no antenna violation | r10 |
| top DRC (sign-off deck, 159 of 793 windows) | no rule beyond a stock block's | 55 V1.S.3 markers (not met; 140 in r09) | r10 |
| top static IR drop | <= 2.5% | not judged: the locked limits name a macro that is not built | r10 |
| top hold buffers and delay cells | < 10% of cell area | 4.81% at each corner | r10 |
| `cache_clk` skew through the hierarchy | <= 100 ps | 111.3 ps at SS (not met), 76.3 at TT, 59.6 at FF | r10 |
| `cache_clk` insertion from the top pin | <= 595 ps | 674.8 ps at SS (not met); partition pins 412.5 to 440.0 ps against the plan's 330 | r10 |
| outline | 6:1 strip | 604.6 x 120.2 um, 5.03:1 (not met) | r10 |
| lookup answer, first beat | 6 and 7 cycles | asserted on every lookup of every testbench run | bench |
| intake, both ports on different channels | >= 990 lines per 1000 cycles | 1000 | bench, workload |
| link on a saturated channel | >= 495 lines per 1000 `ch_clk` cycles | 499 | bench, workload |
| cells | about 24,000 per partition, 17,000 top | 23,788 partition, 36,686 top (synthesized, as the sign-off counts) | r09, r10 |

## Documents

The specification is in `doc/` (reStructuredText): `spec.rst` (levels, units,
data flow, clocks, floorplan and the derived sizes), `interface.rst` (ports,
registers and ordering rules of both levels), `integration.rst`,
`design_review.rst`, `verification.rst` and `protocol_model.rst`. Run records
are in `runs/`.

## Building and testing

The test command is `bash .ci/run`: the sign-off command's function checks
(lock, design, testbench, coverage and mutants), the partition's synthesis and flow
through placement with its constraint and supply checks, the equivalence proof of the placed partition, the floorplan check, and the early sign-off of
both levels.

| target | what it does |
|---|---|
| `make bench` | every testbench run in the simulator (`make bench-verilator` in Verilator) |
| `make xcheck` | four-state run: no control output unknown after reset |
| `make model` | the Murphi models of the ordering rules and the reset handshake (outside CI) |
| `make synth-channel`, `make synth-top` | synthesis of each level at the slow corner |
| `make place-channel`, `make place-top` | floorplan, power grid, scan flop swap and placement |
| `make equivalence-channel` | placed partition netlist against the RTL |
| `make early-channel`, `make early-top` | early sign-off of the constraints and taps |
| `make backend-channel` | partition scan, clock trees, hold repair, routing, GDS, timing views per corner, and its own checks |
| `make backend-top` | the same for the top, on the partition's views |
| `make checks-top` | own checks across both levels: flat timing, clock report, utilization and channels, SLVT share, hold-buffer share, scan shift |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the own checks; fails if any step fails |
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
