Run r04: top placement on the strip floorplan
=============================================

The top was placed after the strip rework of its data paths, at 34
descriptors with ``fakeregfile_128x64`` buffers, on the partition's
placement-stage abstract. The north band was set for the 993 nets across the
cut above ``u_channel1`` at 75% of the M2, M4 and M6 tracks. Placement had
design repair only (slew, load and wire length), with no timing repair.

============================ =============================================
outline                      604.6 x 105.0 um (5.76 to 1), band 26.73 um
``cache_clk``                WNS -243.5 ps, TNS -35.5 ns
``ch_clk0`` to ``ch_clk3``   WNS +385.9 ps or more, TNS 0
``apb_clk``                  WNS +3,955.7 ps
global route overflow        M2 9,730, M4 11,427, M6 9,814, others 25
cells                        66,223 (SLVT 2.9%), utilization 54.1%
============================ =============================================

The worst paths start at the demand skid buffer's head select and end in the
write staging of ``u_buffer2``, about 130 um east::

  u_intake.u_demand_skid.head$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   43.38
  load_slew33548/Y (BUFx2_ASAP7_75t_R)                          193.49
  load_slew33719/Y ... load_slew33722/Y (BUFx2_ASAP7_75t_R)      694.44
  load_slew34075/Y ... load_slew34078/Y (BUFx2_ASAP7_75t_R)     1270.11
  u_buffer2.g_entry[0].high_q[18]$_DFF_P_/D                     1278.00
  slack (VIOLATED)                                              -243.50

The logic is short (the select, a 4:1 beat multiplexer and the staging's
2:1). The time went into chains of small RVT buffers that design repair puts
on long wires for slew, each about 60 ps, with no sizing or threshold swap
after them. The wires were also priced at the kit's mean over all layers,
which has half again the resistance of M4.

The overflow had two causes. The fence of the register file and the rate
controller ran from the west edge to the middle of ``u_channel0`` over the
whole height, so its 942 cells could stand only in the west end and in the
band above ``u_channel0``. The placer pressed them against the fence's east
edge, and the band there overflowed by up to 12 tracks a gcell (x = 72 to 78
um, y = 77 to 91 um). Along the band's centre (x = 260 to 370 um) the global
route asked about 17% more tracks than the router had at a full cut, and the
nets that found no track were pushed through the partitions, where the
router has none. Half of the overflow lies there.

The placement picture showed no standard cells, because the viewer leaves
out shapes under about a pixel. At 1,200 pixels for 605 um a row is half a
pixel high.

Run r05 has the fixes.
