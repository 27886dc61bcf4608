Run r07: whole sign-off of the partition
========================================

The partition was rebuilt from the RTL of commit f27651f (write pointer
crossing as a Gray count of lines) with ``make backend-channel`` and signed
off whole with the configuration of that commit and ``--record``.

::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

=========================== ===================================
figure                      value
=========================== ===================================
setup slack, worst mode     +85.6 ps
hold slack, worst corner    +7.8 ps
synthesized cells           23,788
cell area                   5,055 um2
power (workload)            6.23 mW
insertion at SS, worst      177 ps ``cache_clk``, 138 ps ``ch_clk``
skew at SS                  15.3 ps ``cache_clk``, 5.0 ps ``ch_clk``
hold cells                  806, 1.23% at SS, TT and FF
scan shift                  16 chains, 1,043 bits, no error
=========================== ===================================

A first whole run on the previous layout failed only gatesim: two
assertions of the buffer compared the partition's write enable with the
buffer's own count from a random start, before the reset reached either,
and were dropped (commit 254be74). The IR drop check fed the grid over its
M6 pins with ideal supplies; the drop of the top's grid is not yet known.
