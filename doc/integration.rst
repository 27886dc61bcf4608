Integration notes
=================

Reedling-WBS is placed twice on the processor, once for each group of four
DDR5 channels. Each copy is a strip of 673.7 by 111.2 um (the routed top of run r26)
between the cache slice row to the north and the memory controller row to the
south, with its four partitions each above the controller of its channel. The ports and their
protocols are given in the Interface specification, and the floorplan in the
Design specification.

Placement
---------

Both copies are placed in R0, so that the north pins keep the cache's order
and channel K of a copy lies beneath its partition K. The abstract is
written for that orientation only. The partitions occupy these spans,
measured from the west edge of the strip (run r26):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - partition
     - span (um)
     - south edge pins
   * - ``u_channel0``
     - 16.4 to 151.7
     - ``ch0_``, ``ch_clk0``, ``ch_rst_n0``
   * - ``u_channel1``
     - 202.7 to 338.0
     - ``ch1_``, ``ch_clk1``, ``ch_rst_n1``
   * - ``u_channel2``
     - 349.9 to 485.2
     - ``ch2_``, ``ch_clk2``, ``ch_rst_n2``
   * - ``u_channel3``
     - 536.2 to 671.5
     - ``ch3_``, ``ch_clk3``, ``ch_rst_n3``

The block routes on M1 to M7, and M8 and M9 carry its power grid.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - north
     - ``wbd_``, ``wbf_``, ``lkp_`` request and ``lkp_rsp_``, in that order from
       west to east, centred on the strip
   * - south
     - each ``chK_`` port with its ``ch_clkK`` and ``ch_rst_nK``, beneath
       partition K
   * - west
     - the APB port, ``cache_clk``, ``apb_clk``, ``scan_clk``,
       ``cache_rst_n``, ``apb_rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - clock
     - frequency
     - source
   * - ``cache_clk``
     - 900 MHz
     - the cache
   * - ``ch_clk0`` to ``ch_clk3``
     - 800 MHz
     - each channel controller, the clock of its 1:4 gearing at 6400
       MT/s, delivered at the boundary
   * - ``apb_clk``
     - 100 MHz
     - the control fabric
   * - ``scan_clk``
     - 100 MHz
     - the test controller, used in shift mode only

The functional clocks are asynchronous to each other, and the block needs no
phase relation between them. ``cache_clk`` reaches every flip-flop and
macro clock pin at most 595 ps after the block's pin, with at most 100 ps of
skew through the hierarchy. On the routed block at SS the sinks are reached
501.7 to 553.9 ps after the pin, a skew of 52.2 ps (run r26). The chip's tree must balance the
block's ``cache_clk`` pin against that insertion delay. Each ``ch_clkK`` is
used only beneath its partition and needs no balancing against the other
channels. In functional mode ``scan_mode`` and ``scan_en`` must be held at 0.

Port timing
-----------

Each budget below is the share of the cycle taken outside the block, counted
from the mean clock arrival at the block's port registers of that
interface. Those registers are clocked within 5% of the period of their
mean. The minimum delay outside is 0. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - interface
     - clock
     - inputs
     - outputs
   * - ``wbd_``, ``wbf_``
     - ``cache_clk``
     - 500 ps
     - 500 ps
   * - ``lkp_``
     - ``cache_clk``
     - 500 ps
     - 500 ps
   * - ``chK_``
     - ``ch_clkK``
     - 500 ps
     - 500 ps
   * - ``apb_``
     - ``apb_clk``
     - 5 ns
     - 5 ns

Every input is captured by a register and every output is driven by one, so
no path runs from an input to an output inside the block.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released
through a synchronizer in the domain's clock. Each must be held low for at
least 4 cycles of its clock with that clock running, so a reset applied while
its clock is stopped must be held until the clock has run 4 cycles. At
power-up ``cache_rst_n`` and ``apb_rst_n`` must be low together for at least 4
``apb_clk`` cycles with ``apb_clk`` and ``cache_clk`` running. Apart from that the resets need
no sequence and may be asserted and released in any order. ``ch_rst_nK``
should be the reset of controller K, because a channel reset can cut a line
between its beats and the controller must discard that beat. The first cycle
in which each port accepts after its reset is given in the Interface
specification, section Resets.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted by ``scan_clk`` at 100 MHz with ``scan_mode`` and ``scan_en`` at 1.
``scan_mode`` replaces every functional clock by ``scan_clk`` and holds every
reset inactive. The functional clock inputs must be held low while
``scan_mode`` is 1, and ``scan_clk`` must be held low while ``scan_mode`` is
0, because each clock multiplexer is built of gates and is timed in each
mode with its unselected clock input at 0. Each chain passes through a segment of every partition, with
lockup latches wherever it changes clock tree. Chains are stitched in the
layout, so the RTL ties ``scan_out`` to 0, and the chain order comes with the
netlist.

Controller contract
-------------------

A channel controller must meet the following, each given in full in the
Interface specification:

* never have more than 32 link credits outstanding,
* drop ``bank_idle`` for a bank within 8 ``ch_clk`` cycles and within 10 ns
  after the last beat of a line to that bank, if it will show the bank busy,
* space read-latency reports at least 16 ``ch_clk`` cycles apart, or accept
  that closer ones may be dropped,
* accept a line a second time with the same data after a channel reset.

Hand-off views
--------------

The partition and the top are both delivered with the following views, built
by ``make handoff`` from a clean checkout into ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - layout, with the partitions merged into the top
   * - LEF
     - abstract with pins, routing obstructions and supply pins
   * - Liberty
     - timing at SS (0.63 V, 100 C), TT and FF, one file per corner
   * - netlist
     - Verilog with scan stitched
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one file per mode, ``func`` and ``shift``

The share of hold buffers and delay cells at each level and corner comes
with the views (``hold_share.rpt``). The constraint files take the mean clock
arrival at each interface's port registers from the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``), which must be present where they are read.

Power
-----

Power enters on M9 at points 50 um apart along each strap. The static IR
drop within the block is at most 3% of the supply, of which 2.5% is in the
top's grid and 0.5% inside a partition, so the chip's grid must deliver the
supply at the M9 entry points with the chip's drop accounted separately. Each
buffer macro is assumed to draw 1.2 mW at full rate, or 19.2 mW for the
sixteen of a copy. The logic's share follows from the activity of the
testbench's sustained workload run and is reported with the hand-off.
