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
sign-off (SIGNOFF PASS, run r09). The top is routed with no violation and has
a GDS and timing views (run r09), but its whole sign-off fails: clock nets
named like their buffers kept the netlist from being read by seven checks,
and slew, unbuffered clock ports, one V1 spacing rule, a few timing ends and
an unfinished constraint audit remain (`runs/r09_top_route.rst`). The scripts
now name those nets apart and buffer the clock ports (commit 56ba2dd), which
was tried but not yet routed clean. Every open item stands in
`signoff/pending`. `make signoff` has not yet been run end to end from a clean
checkout; its steps were run one by one on the same build.

**RTL freeze** is declared on the RTL of commit f27651f, which every level of
run r09 was built from. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and measured results

Partition figures are from its whole sign-off, which passed (run r09, layout
of commit 50ac200, the same figures as run r07). Top figures are from the
routed top of run r09 (layout of commit 93f4b14): its global route, the
project's own checks with extracted parasitics of both levels, and its whole
sign-off. Figures that rest on the SRAMs' typical-only timing model are
estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition setup, every mode and corner | WNS >= 0 | +85.6 ps, TNS 0 | r09 |
| partition hold, SS / TT / FF, both modes | >= 0 | +7.8 ps worst (sign-off); +41 / +21 / +10 ps functional at global route | r09 |
| partition hold buffers and delay cells | < 8% of cell area | 1.23% at each corner | r09 |
| partition skew per domain | <= 80 ps | 15 ps `cache_clk`, 5 ps `ch_clk` (SS) | r09 |
| partition insertion delay | <= 350 ps (design target 200) | 177 ps `cache_clk`, 138 ps `ch_clk` (SS, worst sink) | r09 |
| partition starting utilization | 58% | 58.0% (62.6% routed) | r02, r09 |
| partition static IR drop | <= 0.5% | passes the sign-off's check | r09 |
| SLVT share | <= 28% of cells | 0.2% partition, 6.4% top (routed) | r09 |
| plain channels between partitions | <= 12 um | 11.88 um | r09 |
| top setup, every mode and corner (sign-off, partition by its views) | WNS >= 0 | -9.5 ps at SS on one end (not met, estimate) | r09 |
| top hold, shift, SS / TT / FF (sign-off) | >= 0 | -115.7 / -83.7 / -67.1 ps (not met; 26 clock nets had no parasitics) | r09 |
| top setup, flat across both levels, SS | WNS >= 0 | -6.1 ps on one `cache_clk` end (not met, estimate) | r09 |
| top hold, functional, SS / TT / FF | >= 0 | met at every corner (sign-off); flat +23.2 / +14.6 / +1.4 ps (estimate) | r09 |
| top hold, flat, shift, SS / TT / FF | >= 0 | -39.0 / -34.5 / -41.1 ps on D pins of the partitions' link registers (not met) | r09 |
| top global route | no overflow | none | r09 |
| top detailed route | no violations | none, no antenna violation | r09 |
| top hold buffers and delay cells | < 10% of cell area | 3.41% at each corner | r09 |
| `cache_clk` skew through the hierarchy | <= 100 ps | 100.3 ps at SS (not met), 66.6 at TT, 48.7 at FF | r09 |
| `cache_clk` insertion from the top pin | <= 595 ps | 650.8 ps at SS (not met); partition pins 399.4 to 412.0 ps against the plan's 330 | r09 |
| outline | 6:1 strip | 604.6 x 120.2 um, 5.03:1 (not met) | r09 |
| lookup answer, first beat | 6 and 7 cycles | asserted on every lookup of every testbench run | bench |
| intake, both ports on different channels | >= 990 lines per 1000 cycles | 1000 | bench, workload |
| link on a saturated channel | >= 495 lines per 1000 `ch_clk` cycles | 499 | bench, workload |
| cells | about 24,000 per partition, 17,000 top | 23,788 partition, 36,706 top (synthesized) | r09 |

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
