Run r03: first placement of the top
===================================

The top was placed on its strip floorplan (commit fe70807, RTL of ced0f69)
with the partition's placement-stage abstract (32 descriptors) and the
functional constraints at the slow corner, with estimated parasitics and
ideal clocks.

The placement measured about 2,000 nets across the cut above ``u_channel1``
against the plan's 960: each skid buffer moved whole 552-bit lines to the
staging of every buffer, and the lookup gathered every staging line at the
centre. The north band had to grow from 25.9 to 49.7 um, which made the strip
590 x 126 um (4.7:1) instead of 6:1.

================================= ========= ========== ===========================
endpoints                          count     worst (ps) cause
================================= ========= ========== ===========================
macro write data                   915       -910       staging select from
                                                        ``buf_waddr[0]`` fanned out
                                                        to 512 muxes, then a long
                                                        wire, all in half a cycle
lookup data register               79        -398       one register took a 4:1 mux
                                                        of all four buffers
macro write address                12        -332       the same select's load
rate controller latency            9         -188       unregistered 450 um input
================================= ========= ========== ===========================

========= =========== =============
clock     WNS (ps)    TNS (ps)
========= =========== =============
cache_clk -910.1      -316,554.6
ch_clk0-3 +409.8 min  0
apb_clk   +4,204.9    0
========= =========== =============

Global route had no overflow (22% of the resource), with the tightest spot
under ``u_channel2`` in the south band. The fix went into the RTL (commit
6aaf456, finding F3 of the review table): lines move one beat per cycle,
staging lines are copied for lookup beside their buffer, each buffer pair has
its own lookup data register, the macro write data comes from a register
beside the macros, and the rate inputs are registered. The count across the
cut fell to about 993 nets. Run r04 is the placement after that change.
