r18: 32 descriptors and the 64x64 buffer macros, with the top's grid made denser
===================================================================================

Up to run r17 the top's sign-off stopped at power and static IR drop, because
the specification's power limit rates ``fakeregfile_64x64`` while each
channel's buffer was four ``fakeregfile_128x64`` at 34 descriptors. The
specification plans 32 descriptors and four 64x64 macros a channel, and 34
had been taken only because it came nearest the cell estimate (run r01).
``DESCRIPTORS`` was set back to 32, with no other change to the RTL. The
layout flow finds its sizes by query, so only the buffer macro's name changed
in the settings.

Both levels were then built in a working folder at the thread counts of run
r15 (8 for the partition, 7 for the top), and each level's sign-off ran
whole.

Floorplan
---------

The first detailed route of the top stopped at once::

  [ERROR DRT-0073] No access point for u_buffer0.u_sram2.gen_macro.u_regfile/waddr_in[0]
  (fakeregfile_64x64). 1664 pins have none

The 1,664 pins are those of the eight macros of the upper rows. The macros
were stacked at their height of 28 um, which is not a multiple of the
0.048 um pitch of M4, so their M4 pins fell between the tracks. The upper
row now stands on the next step of both the rows and the M4 pitch, 28.08 um
above the lower, and the top routed without a violation.

Sign-off
--------

The partition's sign-off passed every check but one, the record of the main
figures, which were those of the 34-descriptor partition (22,715 against
23,788 synthesized cells, 8,189 against 8,486 um² of die). The top's
sign-off judged power and IR drop for the first time. Power passed, and
asked for its pending row to be removed. IR drop failed::

  fail drop/VDD: 3.574 % (at most 2.5), 25 mV at u_buffer1.u_sram1.gen_macro.u_regfile (163.318, 26.88)
  fail drop/VSS: 3.4204 % (at most 2.5), 23.9 mV at u_buffer3.u_sram0.gen_macro.u_regfile (469.984, 26.88)

The whole buffer regions sat about 25 mV low, cells and macros alike, while
the partitions stayed within 4 mV. The largest currents of the drop
analysis ran along the M8 straps, about 5 mA over the 4 to 5 um from an M9
strap to the next M7 strap, and along the M7 straps, about 3.3 mA over the
4 um between an M8 and an M6 crossing, each about 5 to 10 mV. M8 and M9 now
stand at the 10.8 um pitch of M6 and M7 instead of 21.6 um. They carry no
signal, so placement and routing were otherwise unchanged. The IR check
alone on the rebuilt top then gave::

  VDD  Percentage drop : 2.44 %
  VSS  Percentage drop : 2.15 %

Results
-------

================================== =================== ===================
figure                             r15 (34 descriptors) r18 (32 descriptors)
================================== =================== ===================
partition (um)                     118.2 x 71.8        116.2 x 70.5
outline (um)                       604.6 x 120.2       596.8 x 118.8
partition synthesized cells        23,788              22,715
top synthesized cells              36,677              36,710
top static drop, VDD / VSS         not judged          2.44% / 2.15%
``cache_clk`` insertion, SS (ps)   579.5               550.5
``cache_clk`` skew, SS (ps)        83.3                82.4
top hold-buffer share              8.22%               7.61%
================================== =================== ===================

The own checks of the rebuilt top all passed (flat timing at SS, TT and FF,
clock report, floorplan, SLVT and hold-buffer reports, scan shift of all 16
chains, and the reset check). The equivalence proof of the placed partition
now treats the reference's unknowns as free values, since every 5-bit slot
names an entry, and proved in about 8 s.

Run r20 repeats all of this from a clean checkout, with the whole sign-off
of both levels and ``--record``.
