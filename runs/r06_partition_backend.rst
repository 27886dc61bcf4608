Run r06: partition from placement to GDS
========================================

The partition was taken through scan stitching, clock trees, hold repair,
global and detailed routing, fill and GDS, and its LEF and Liberty were
written per corner. Five findings decided the flow; the figures are those of
the third sign-off pass on the same database.

Input-port hold. ``buf_rdata`` to the FIFO words failed hold by about 40 ps at
SS on 3,640 endpoints, because the constraints give the port a minimum input
delay of 0. Endpoint by endpoint, repair reached its buffer limit at 2,144
buffers (RSZ-0060). One delay cell per input port ahead of its fan-out (395
cells) and a repair of 116 buffers closed it.

Scan order. About 560 of 573 hold buffers at global route sat on scan links
of FIFO words that crossed between clock-gated branches. Ordering each chain
by clock gate first brought the repair at global route to 27 to 53 buffers.

Reference pin. A partial sign-off failed hold by 9.7 ps (``rate_flush`` to the
scheduler's rate register, shift mode at FF), because the constraints were
read before the wire estimates and picked another reference register for the
mean arrival. Reading them again after the estimate, with a 10 ps margin, gave
+8.7 ps at sign-off.

DRC. V1.S.3 had 50 markers where grid vias stacked from M1 to M5 stood within
30 nm of the V1 cuts inside scan flops. M2 rails under the M1 rails, joined
M1 to M2 to M5 to M6, removed them.

Ports. Fourteen input ports without a buffer failed the electrical check and
now get one. Instance and net names that clashed after synthesis, which
stopped the sign-off from reading the netlist, are renamed.

================ ============================== ==============================
figure           functional SS / TT / FF        shift SS / TT / FF
================ ============================== ==============================
setup WNS (ps)   +82 / +124 / +149              +4,835 / +4,882 / +4,903
hold WNS (ps)    +38 / +19 / +9                 +38 / +22 / +9
================ ============================== ==============================

TNS is 0 everywhere, global route had no overflow, detailed routing no
violation, and DRC none on two draws of 36 windows. Cell area is 5,014 um2 at
62.5% utilization. Insertion at SS is 176 ps on ``cache_clk`` and 139 ps on
``ch_clk`` (design target 200 ps, limit 350 ps), skew at most 17 ps, and
clock-pin slew at TT 27 ps. The hold cells are 829, 1.26% of the cell area at
each corner (limit 8%), because one repair serves all six scenes. Sixteen
chains of 526 to 528 flops each run a ``ch_clk`` segment, a DLLx1 lockup latch
and a ``cache_clk`` segment; the shift simulation compares 1,032 bits with no
error. These figures are from the RTL before the bank fold was registered at
the partition's input (commit bbbbbaf); the rebuild on that RTL is run r07.

Not checked here: the bench, coverage, mutants, gate simulation and power of
the whole sign-off, which needed the macro model, the lockup latches and the
crossing list in the configuration (added with this run).
