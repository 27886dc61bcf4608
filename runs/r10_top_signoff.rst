r10: top routed, repaired on extracted parasitics and signed off whole
======================================================================

The top was taken from floorplan to GDS and timing views again, on the
unchanged partition (its rebuilt GDS, LEF and Liberty were byte for byte
those of r09, so the partition's passing sign-off of r09 stands). The scripts
are those of commit 2c8ea19, at 7 threads. The layout tool's own options now
stand in a hook file under ``tools/``, and the partition rebuilt identically
through it.

Causes and fixes
----------------

Slew. The scan ports are under case analysis in both modes, so the timer gave
their nets no parasitics and repair passed over them. The inverted
``scan_mode`` that selects all six clock multiplexers ran along the strip
from one INVx1 (1.64 ns at SS), and the root of the ``scan_en`` tree spanned
the strip. The scan stage now lifts the case analysis on ``scan_mode`` and
``scan_en`` for its repair and sets it again after. That repair found 146
slew and 18 capacitance violations and buffered 690 nets.

Parasitics and clock ports. The clock nets named like their buffers (commit
56ba2dd) and the buffer beside each functional clock pin were routed for the
first time.

V1 spacing. All 140 V1.S.3 markers of r09 lay between a signal V1 and a V1
array of the power grid, where the rails meet the M5 straps. The array's M2
ends 2 nm past its outer cuts, so the rule asks 30 nm corner to corner, which
the router's LEF does not hold. Detailed routing now runs with V1 blockages
30 nm wider than each of the 21,325 arrays, taken out again before the
database is written. One short was left, a wire run from an SRAM's
``wdata_in[43]`` into the macro's VDD pin beside it. The router's repair pass
could not mend it, and routing that net again from scratch did, so the route
stage now does that for the nets of any violation left, for three rounds at
most.

Scan balance. The shift-mode arrival behind each ``ch_clk`` multiplexer was
measured at the partition pin without the partition's own insertion, because
the tree builder had put its buffers between the multiplexer and the pin.
Each channel's scan branch was therefore delayed about 120 ps past its
``cache_clk`` registers. The partition pins are now found through the tree.

Hold at FF. A quick sign-off of the first r10 layout (slack and electrical
only) met everything but setup on one intake input (-8.5 ps at SS) and
shift-mode hold at TT (-4.8 ps, 5 ends) and FF (-40.5 ps, 166 ends), from the
register file into the rate controller. There the west tree reaches
``scan_clk`` through 24 delay buffers, which speed up at FF far more than the
long ``cache_clk`` trunk wires (launch 305 ps, capture 453 ps at FF). The
flow's sessions held all three corners and read that hold as met by 10 ps. A
session with FF alone and its own extraction read -28 ps on the same ends.
A repair stage on extracted parasitics now follows the route, one corner a
session: SS (setup and hold), TT, FF (hold aimed 20 ps past zero) and SS
again, since the FF hold cells cost setup on a few intake inputs. Each stage
routes the touched nets again within the V1 blockages.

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
     - 0
     - 18
     - -4.8 / +20.6
     - met / +16.6
   * - eco2
     - TT
     - 47
     - 100
     - met / +4.0
     - met / +20.0
   * - eco3
     - FF
     - 1,093
     - 2,677
     - met / -20.9
     - met / +18.4
   * - eco4
     - SS
     - 0
     - 59
     - -54.3 / +34.7
     - met / +34.7

These figures are the layout tool's own, on its extraction. On the layout
before eco4, sign-off read setup at SS as -38.6 ps on 8 intake input ends
(``wbd_addr[15]`` into the demand skid's channel register) and hold met at
every corner (+5.4 ps worst).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - detailed route
     - 0 violations
     - 0 violations (1 mended), no antenna violation
   * - top cell area (um2), utilization
     - 11,028, 39.2%
     - 11,157, 39.6%
   * - hold-buffer share, top
     - 3.41%
     - 4.81% (eco3 1,093 cells)
   * - SLVT share, top
     - 6.4%
     - 5.7%
   * - flat setup, SS
     - -6.1 ps
     - met
   * - flat hold, functional, SS / TT / FF
     - +23.2 / +14.6 / +1.4 ps
     - +25.7 / +7.9 / -3.0 ps
   * - flat hold, shift, SS / TT / FF
     - -39.0 / -34.5 / -41.1 ps
     - -28.0 / -28.1 / -49.3 ps
   * - ``cache_clk`` insertion, SS
     - 650.8 ps
     - 674.8 ps
   * - ``cache_clk`` skew through the hierarchy, SS / TT / FF
     - 100.3 / 66.6 / 48.7 ps
     - 111.3 / 76.3 / 59.6 ps
   * - scan shift, 16 chains
     - pass
     - pass (longest 2,996 flops, 1,111 bits, no error)

The buffer beside the ``cache_clk`` pin adds about 22 ps before every sink,
which accounts for most of the rise in insertion. The partition pins are
reached at 412.5 to 440.0 ps.

Flat shift hold still fails on the partitions' own crossings (the link
registers of ``u_channel2``, the bank-idle, latency and Gray-pointer
synchronizers of all four). Both directions fail at FF, so the cause is again
the corner spread between the ``ch_clk`` scan branches, built of delay
buffers, and the ``cache_clk`` trunk, not the mean. In shift mode these D
pins capture nothing, since ``scan_en`` selects every flop's scan input, but
no level's own timing covers them.

Whole sign-off of the top
-------------------------

``signoff run signoff/wbs_top.toml -j 4 --record`` on the layout of commit
83bc338 (scripts of commit 2c8ea19), after the partition's GDS had been
found identical to that of its passing run. It took about 115 minutes; the
constraint audit finished within its doubled time.

::

  SIGNOFF FAIL wbs_top (not signed off): 20 passed; failed: equiv, rtl, structure,
  crossings, power, ir, drc, slack, clocks; not applicable: frozen, antenna, rebuilt,
  faults, record

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row wbs_top:slack: remove the row
  FAIL  clocks       13 of 14 items passed
        fail pending/*: nothing fails under the pending row wbs_top:clocks: remove the row
  PASS  sdc, constrained, exceptions, gatesim, mutants, lvs, routing, levels, goals
  FAIL  structure    fail unread_input: 24 unread inputs not listed under [[allow]]
  FAIL  crossings    fail unlisted/func: 612 crossings with no [[crossing]] entry
  FAIL  equiv, rtl   fail macros: 64 of 4012 macro inputs differ: u_channel3/scan_in[3], ...
        error registers (rtl): 31 of 14133 registers' next states are undecided, with
        differences elsewhere: u_control.u_rate_ctrl.product_high[10], ...
  ERROR power, ir    power.macro_mw: fakeregfile_64x64 must be a macro of the layout
  FAIL  drc          fail rule/V1.S.3: 55 of 'Min. corner-to-corner spacing between two V1
        instances, both without a 5 nm M2 end-cap : 30nm' (159 of 793 windows)

Every setup and hold item passed at SS, TT and FF in both modes (worst hold
+1.2 ps); slack and clocks failed only on their pending rows, which this run
showed to be out of date. Two mutants survive at the top (11 and 26).

The checks that read the routed netlist ran for the first time. The top's
configuration had no crossing and no unread-input entries. Both were written
from the RTL and the Crossings section of the specification: toggle
handshakes and a stale flag as synchronizers, the configuration words and
counter snapshots as qualified, each raw reset into its synchronizer, and the
raw reset assertions and functional-mode scan paths as other, with their
reasons. The APB inputs that the register file does not read (address bits
below the word, the protection bits, the upper two byte lanes and
``penable``, since a registered ``pready`` tracks the phase) are allowed
with their reasons.

The partitions' scan inputs were tied to the top's ``scan_in`` in the RTL
and driven by the chains in the layout, so equiv and rtl found all 64
different in functional mode, and rtl could not settle the rate controller's
multiplier outputs by its random runs. The RTL now ties them to 0, and the
scan stage drives each through an AND with ``scan_en`` (commits 87dcc46 and
2244b35).

The power and IR checks stop on the locked limits, which give the buffer
macro's power for ``fakeregfile_64x64``. At 34 descriptors the specification
puts the buffer in ``fakeregfile_128x64`` macros, so neither check can run
until the limit names the macro that is built.

Of the 55 V1.S.3 markers left, the three that were read in the GDS are V1s
inside SDFH cells, 27.2 nm corner to corner from a grid array on the rail
beside them (a 3 nm gap in x and 27 nm in y); the other 52 were not read. The router's own vias keep clear of the arrays now. An M2 end-cap of
5 nm or more on the arrays would put such pairs under the 27 nm rule for one
end-capped V1, which they meet, and is the next fix.

r11: the top with gated partition scan inputs
---------------------------------------------

The top was rebuilt from synthesis with the RTL and scan stage above, in a
second checkout at 6 threads, since the whole run above was still reading
the first build. Its route needed two mend rounds (33 nets, then 1). Only
some checks were run on it:

::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    14 of 14 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold110563/Y 0.3227 ns (at most 0.32)
  OPEN  slack        fail setup/func/SS: -0.01403 ns, u_channel3/scan_out[1] to scan_lockup_1_6/D;
                     7 of 31296 endpoints miss
                     fail hold/shift/FF: -0.004765 ns, wbd_data[196] to
                     u_intake.u_demand_skid.g_slot[1].high_q[196]$_DFF_P_/D; 3 of 31355 endpoints miss

The crossings entry for the lockup latches into the partitions matched
nothing once the gates held those inputs, and one chain now ends on the
``apb_clk`` reset synchronizer's second stage, so the entries were adjusted.
The FF repair stage added 1,513 cells here against 1,093 in r10. The
remaining misses are small and are left to the next round of the repair
stages.

A ``make`` call in the main checkout rebuilt both levels from synthesis three
times in this session although no input had changed. The results were the
same byte for byte each time; the cause was not found.

Not run: ``make signoff`` end to end from a clean checkout (its steps were
run one by one on the same build), the hand-off target, the whole sign-off and
the own checks on the r11 layout, and the partition's sign-off again (its GDS
and views did not change).
