Run r05: top placement closed for timing and congestion
=======================================================

The causes found in run r04 were fixed together, and runs r06 to r08 then
each changed one setting. All are slow-corner placements with estimated
parasitics and ideal clocks.

* Setup repair follows global placement, aiming 20 ps past zero. It may swap
  cells to LVT and SLVT, and the stage stops if SLVT cells pass 28% of the
  top's cells.
* Signal wires are estimated on M4 and M5, where the long top nets run.
* The fence of the register file and the rate controller covers the west end
  only. It hangs from the top of the core and is sized from the cells' area
  at 50% (14.3 x 48.3 um for 343 um²).
* The band gets 0.75 / 1.17 = 64% of the M2, M4 and M6 tracks, from the 17%
  excess of run r04 at the band's busiest full cut. In run r05 one cut still
  asked 2% more, so run r06 and later use 63%.
* The placement picture is drawn at 0.15 um a pixel and scaled down.

===== ================================ ============== ================ =========== =========== =============== ====== ===== =====
run   change                           outline (um)   ``cache_clk``    ``ch_clk``  ``apb_clk`` overflow        cells  SLVT  util.
                                                      WNS / TNS (ps)   WNS (ps)    WNS (ps)    M2 / M4 / M6
===== ================================ ============== ================ =========== =========== =============== ====== ===== =====
r04   none                             604.6 x 105.0  -243.5 / -35,486 +385.9      +3,955.7    9,730 / 11,427  66,223 2.9%  54.1%
                                                                                               / 9,814
r05   the fixes above, band at 64%     604.6 x 108.8  +66.3 / 0        +384.8      +4,248.8    44 / 67 / 29    61,832 6.7%  46.7%
r06   band at 63% (31.05 um)           604.6 x 109.4  +122.6 / 0       +385.6      +4,215.5    0               60,498 3.4%  47.0%
r07   west pins packed, APB first      604.6 x 109.4  +115.7 / 0       +384.7      +4,179.5    31 / 61 / 6     60,315 5.4%  46.5%
r08   placement density 0.55           604.6 x 109.4  +104.2 / 0       +384.7      +4,212.0    0               62,169 5.1%  46.8%
===== ================================ ============== ================ =========== =========== =============== ====== ===== =====

``ch_clk`` is the worst of the four. The overflow of run r05 also had 31
tracks on the vertical layers, and run r07 none there. Run r04 had 25.

Between r04 and r05 the partition was placed again (118.04 instead of 118.15
um wide) and synthesis took a changed rate controller and scheduler, so that
step is not a clean comparison. From r06 on, the netlist and the abstract
were held fixed, and a second run of r08 gave the same figures.

In r07 the west pins were packed from the top at 0.432 um with the APB port
first, so that the bus meets the fence from the side. The fence's lower edge
stayed the tightest place of the route, so the pins were not its cause. The
change moved the band's centre, which overflowed again at x = 245 to 275 um,
where the intake's cells had reached the placement target of 0.60 (about 58%
of that window). Run r08 lowers the target to 0.55 and routes without
overflow. The skid-to-staging paths of run r04 now have 206 ps of slack.

The worst path of r08 is the latency report of ``u_channel3`` to the rate
controller at the west end, about 550 um in one cycle through 13 repeaters::

  u_channel3/rate_latency[0] (wbs_channel)                      198.90
  u_control.report[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)           935.28
  slack (MET)                                                   104.21

It meets, but the clock tree will add the skew between the two ends of the
strip. If it fails then, the RTL fix is one more register stage on
``rate_latency`` and ``rate_latency_valid`` at the top, in the band near
``u_channel1``. It takes one of the 8 cycles in which the rate controller
must answer a report.

The placed top is ``wbs_top_place.png``. The congestion map,
``wbs_top_congestion.png``, is drawn from the router's guides. Each gcell
shows the busier direction's share of the tracks that the macros leave free
(blue empty, green half, yellow three quarters, red full). Guides are wider
than the routes near pins, so the rows along the north and west pins read
above their track count although the route has no overflow, and power straps
are not taken off.

Not checked: clock trees, hold, detailed routing, the fast corner and the
other mode. The router's own estimate of detailed routing on r08 expects the
first pass to leave about 28,000 violations, 2.5 a net where they lie, and
the tightest spot is the lower east corner of the fence (x = 14 to 16 um, y =
57 to 59 um), at 140% of what detailed routing fills easily. The partition
figures rest on its placement-stage abstract, and the SRAMs have a typical
view only, so all figures are estimates. OpenROAD's own global route, which
its heat map needs, did not finish within 10 minutes on these placements,
so the map is drawn from the guides instead.
