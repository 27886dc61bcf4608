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

**Status: SIGNOFF PASS at both levels on the 6 to 1 strip.**
`make signoff` from a clean checkout of commit ce31080 into an empty build
folder (run r27) gives SIGNOFF PASS for the partition `wbs_channel` and for
the top `wbs_top`, and every own check passes. Run r27 has the RTL and
layout of run r26 (commit 52b1bab) and the testbench's newer checks, and it
repeated every layout figure of run r26. The strip is 673.7 by 111.2
um (6.06 to 1): the partitions are low and wide (135.3 by 60.8 um), each arm
of the `cache_clk` H has a repeater halfway, the top grid's M6 straps are
aligned to the buffer macro rows with the macros' M5 straps at 1.08 um, and
the last fast-corner repair round puts its hold cells on the failing paths'
own branches, clear of the slow corner's setup-critical pins. Every limit
in the table below is met; the cell counts are the specification's estimates,
not limits, and the top's 36,719 synthesized cells stand well above its
estimate of 17,000 (see `signoff/pending`, row lock_cells). Two items of the
plan stand in `signoff/pending` with the run's figures: the top's trunk and
tree reach the partition pins at 345.9 to 353.4 ps against the plan's budget
of 330 ps (the specification's 595 ps to every sink is met at 553.9 ps), and
the global router drops the trunk's double-width rule on the four nets from
the pair buffers to the partition pins. The record of run r27 is
`runs/r27_bench_signoff.rst`, that of run r26 is `runs/r26_mend_signoff.rst`,
and the working builds before it are in `runs/r25_mend_trials.rst`; the records of the earlier 6 to 1 attempts are
`runs/r21_six_to_one_clock.rst` to `runs/r24_six_to_one_signoff.rst`, and the
5.02 to 1 strip of run r20 is in `runs/r20_clean_signoff.rst`.

**RTL freeze** is declared on the RTL of commit f27651f. Five changes have
been made since, each with its reason from a report or a failing test. The
partitions' scan inputs are tied to 0 in the RTL (commit 87dcc46), because
the rtl and equiv checks found them driven by the stitched chains in
functional mode. `DESCRIPTORS` is set back to the planned 32 (commit
bdfb9b3), because with the 128x64 macros of 34 descriptors the sign-off
judged neither power nor IR drop at the top. Three faults found by directed
tests at the ports were mended (commits 8bd3723 and 73fde07): an APB reset
started a configuration push of its own and loaded the reset values while
the reset was held, a configuration write abandoned by an APB reset before
its access edge still reached the working copy, and a line left waiting in a
link's line register through a cache reset could follow a newer line to its
bank with no pending hold. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and measured results

Figures of both levels are from run r27, `make signoff` from a clean
checkout of commit ce31080 into an empty build folder: the sign-off command
on each level and the project's own checks on extracted parasitics of both
levels. Run r26 (commit 52b1bab, the same RTL and layout scripts) gave the
same figures. Figures that rest on the SRAMs' typical-only timing model are
estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition setup, every mode and corner | WNS >= 0 | +72.9 ps, TNS 0 | r27 |
| partition hold, SS / TT / FF, both modes | >= 0 | +8.1 ps worst, shift at FF (sign-off) | r27 |
| partition hold buffers and delay cells | < 8% of cell area | 1.26% at each corner | r27 |
| partition skew per domain | <= 80 ps | 13.0 ps `cache_clk`, 14.9 ps `ch_clk` (SS) | r27 |
| partition insertion delay | <= 350 ps (design target 200) | 180.8 ps `cache_clk`, 138.6 ps `ch_clk` (SS, worst sink) | r27 |
| partition starting utilization | 58% | 58.0% (62.5% routed) | r27 |
| partition static IR drop | <= 0.5% | 0.17% (sign-off) | r27 |
| SLVT share | <= 28% of cells | 0.3% partition, 5.7% top | r27 |
| plain channels between partitions | <= 12 um | 11.88 um | r27 |
| top setup, every mode and corner (sign-off, partition by its views) | WNS >= 0 | 0 ps at the lockup latches, which borrow within their limit; output setup +146.9 ps (estimate) | r27 |
| top hold, SS / TT / FF, both modes (sign-off) | >= 0 | +16.9 ps worst, shift at FF (estimate) | r27 |
| top port registers within 5% of their mean | <= 55.6 ps (`cache_clk`) | 24.0 ps at SS, 24.7 at TT, 24.9 at FF | r27 |
| top setup, flat across both levels, SS / TT / FF | WNS >= 0 | met; channel port paths, counted from the channel port registers, +278.0 ps at SS (estimate) | r27 |
| top hold, flat, functional, SS / TT / FF | >= 0 | +58.8 / +32.6 / +20.1 ps (estimate) | r27 |
| top hold, flat, shift, SS / TT / FF | >= 0 | +41.3 / +23.5 / +9.7 ps, scan flops' D pins untimed while `scan_en` is 1 (estimate) | r27 |
| top slew, capacitance, port buffers (sign-off) | Liberty and SDC limits | pass | r27 |
| top global route | no overflow | none (12,452 gcell edges over the router's derated capacity, all with free tracks) | r27 |
| top detailed route | no violations | none after every repair stage | r27 |
| top DRC (sign-off deck) | no rule beyond a stock block's | pass | r27 |
| top power (sign-off, workload at TT) | judged with 1.2 mW a buffer macro | 141.1 mW (estimate) | r27 |
| top static IR drop | <= 2.5% | 2.36% VDD, 2.16% VSS (estimate) | r27 |
| top hold buffers and delay cells | < 10% of cell area | 7.57% at each corner | r27 |
| `cache_clk` skew through the hierarchy | <= 100 ps | 52.2 ps at SS, 50.5 at TT, 50.6 at FF | r27 |
| `cache_clk` insertion from the top pin | <= 595 ps | 553.9 ps at SS to the latest sink; partition pins at 345.9 to 353.4 ps, over the plan's 330 (`signoff/pending`) | r27 |
| outline | 6:1 strip | 673.7 x 111.2 um, 6.06:1 | r27 |
| lookup answer, first beat | 6 and 7 cycles | asserted on every lookup of every testbench run | bench |
| intake, both ports on different channels | >= 990 lines per 1000 cycles | 1000 | bench, workload |
| link on a saturated channel | >= 495 lines per 1000 `ch_clk` cycles | 499 | bench, workload |
| cells | about 24,000 per partition, 17,000 top | 22,719 partition, 36,719 top (synthesized, as the sign-off counts) | r27 |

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
