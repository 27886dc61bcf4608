Run r02: partition placed at 34 descriptors
===========================================

The partition was taken through floorplan, power grid, scan flop swap and
placement (commit of this record) with the functional constraints, 5% derate
and 35 ps setup uncertainty, at the slow corner with estimated parasitics and
ideal clocks.

================== ==========================
outline            118.15 x 71.82 um (core 115.99 x 69.66)
starting util.     58.0% (cell area 4,684 um2)
placed util.       59.9%
scan flops         8,437
cache_clk WNS      +54.3 ps (buf_waddr[3], output budget)
ch_clk WNS         +318.1 ps
TNS                0
================== ==========================

The worst crossing path (FIFO word to the link's line register) has 300 ps
left under its 1 ns bound. Nothing was routed and no clock tree was built, so
hold is not judged. The picture is ``wbs_channel_place.png``.
