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

![placed top](runs/wbs_top_place.png)

**Status: not signed off.** The partition `wbs_channel` passes its whole
sign-off (SIGNOFF PASS, run r07). The top passes global route with no
overflow, but detailed routing leaves 4,076 violations under the north pins
(run r08), so it has no GDS, timing views or whole sign-off yet; every open
item stands in `signoff/pending`. RTL freeze is not declared.

## Targets and measured results

Partition figures are from the whole sign-off of `wbs_channel`, which passed
(run r07, layout and configuration of commit f27651f). Top figures are from its
placement (run r05, commit 48a3274) and its global route (run r08, commit
e199794): the top is not yet routed clean. Figures that
rest on the SRAMs' typical-only timing model are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition setup, every mode and corner | WNS >= 0 | +85.6 ps, TNS 0 | r07 |
| partition hold, SS / TT / FF, both modes | >= 0 | +38 / +19 / +9 ps functional, +38 / +22 / +9 ps shift | r06 |
| partition hold buffers and delay cells | < 8% of cell area | 1.23% at each corner | r07 |
| partition skew per domain | <= 80 ps | 15 ps `cache_clk`, 5 ps `ch_clk` (SS) | r07 |
| partition insertion delay | <= 350 ps (design target 200) | 177 ps `cache_clk`, 138 ps `ch_clk` (SS, worst sink) | r07 |
| partition starting utilization | 58% | 58.0% (62.5% routed) | r02, r06 |
| partition static IR drop | <= 0.5% | passes the sign-off's check | r07 |
| SLVT share | <= 28% of cells | 0.2% partition (routed), 5.1% top (placed) | r07, r05 |
| plain channels between partitions | <= 12 um | 11.88 um | r05 |
| top setup at placement, SS | within 5% of the period | +104.2 ps `cache_clk`, +384.7 ps `ch_clk` | r05 |
| top global route | no overflow | 0 at placement and after scan, trees and repair | r05, r08 |
| top setup at global route, SS | WNS >= 0 | -199.0 ps (not met) | r08 |
| top hold at global route, SS / TT / FF | >= 0 | +29.7 / +17.7 / +10.7 ps functional, +29.7 / +17.7 / +4.0 ps shift | r08 |
| top `cache_clk` insertion to the partition pins | <= 330 ps | 360.5 to 361.8 ps (not met) | r08 |
| top insertion to every sink | <= 595 ps | registers 523.6 to 587.1 ps, SRAM read clocks 572.5 to 606.7 ps (not met) | r08 |
| top detailed route | no violations | 4,076 violations (not met) | r08 |
| top skew, hold buffers (10%), IR drop (2.5%) | as listed | not measured on a routed top | |
| outline | 6:1 strip | 604.6 x 116.4 um, 5.20:1 (listed in `signoff/pending`) | r08 |
| lookup answer, first beat | 6 and 7 cycles | asserted on every lookup of every testbench run | bench |
| intake, both ports on different channels | >= 990 lines per 1000 cycles | 1000 | bench, workload |
| link on a saturated channel | >= 495 lines per 1000 `ch_clk` cycles | 499 | bench, workload |
| cells | about 24,000 per partition, 17,000 top | 23,788 partition, 36,615 top (synthesized) | r07, r05 |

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
