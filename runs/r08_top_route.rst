r08: top global and detailed route
==================================

The top was taken from a new floorplan through scan, the clock trees, hold
repair and global route, and into detailed routing, at 8 threads on the
routed partition's views (layout and constraints of commit e199794).

Causes and fixes
----------------

The earlier run (commit b6515d5) missed functional setup by 1,433 ps at SS on
the scan links from a top ``cache_clk`` lockup latch into a partition's
``ch_clk`` segment, because no constraint bounded ``cache_clk`` against the
channel clocks at the top. Each pair now has a bound of 1,000 ps without clock
latency and no hold check. A chain that enters a partition first now passes
a ``cache_clk`` lockup latch beside its scan input, because the input delay
counts from the mean clock arrival, which the bound does not remove. Each
chain takes the top's slice of ``cache_clk`` flops where it passes it, so the
scan input no longer runs 560 um to the slice at the east end.

Shift hold missed by 5,013 ps at the clock multiplexers, where each
functional clock input met ``scan_clk`` in one gate term and was timed as a
clock gate. The shift constraints now hold the functional clocks at 0, as the
integration notes require.

Global route overflowed at the strip centre. After scan, the trees and
repair, 2,044 nets crossed it against 2,090 tracks, because both intake skids
were placed east of the centre and the demand data crossed it twice. Regions
that held each skid on its own side doubled the placement-stage global
route's demand (57% against 28%, setup -394 ps), so they were dropped, and the
north band was sized at 50% of its tracks (38.1 um, was 31.1 um).

The SRAM read clocks were hung on the channel's register tap instead of a
register leaf.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - commit b6515d5
     - r08
   * - func setup at SS (ps), hold stage
     - -1,432.6
     - -71.6
   * - func setup at SS (ps), global route
     - not reached
     - -199.0
   * - shift hold at SS / TT / FF (ps)
     - -5,012.5 / -4,988.7 / -4,976.2
     - +29.7 / +17.7 / +4.0
   * - func hold at SS / TT / FF (ps)
     - +23.6 / +15.9 / +10.4
     - +29.7 / +17.7 / +10.7
   * - global route
     - overflow (2,319 markers)
     - no overflow
   * - partition pins / read clocks (ps)
     - 364 to 378 / 682 to 710
     - 361 to 362 / 573 to 607
   * - outline (um)
     - 604.6 x 109.4
     - 604.6 x 116.4

Detailed routing stopped after two rounds with 4,076 violations, most of them
end-of-line keep-out (1,874), shorts (754) and end-of-line spacing (553) on
M2 and M4, nearly all between x = 250 and 350 um in the north band under the
intake and lookup pins, which stand 0.192 um apart on M5. The router reports
that violations at pins do not move. No top GDS, timing views or whole
sign-off were made, and the top's clock skew, flat timing and scan shift were
not measured on a routed top.
