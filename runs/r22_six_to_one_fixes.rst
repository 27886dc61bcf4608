r22: fixes for the 6 to 1 strip's three failures; IR drop still over
====================================================================

Run r21's 6 to 1 strip met the ``cache_clk`` limits and failed static IR
drop, slew and one crossing. Commit d7b003a answers each, and this run tried
it in a working build folder, with the top rebuilt from its power grid at 7
threads, and then ran only the sign-off's crossings, electrical and ir
checks on the routed top::

  signoff run signoff/wbs_top.toml --only crossings,electrical,ir -j 4

Changes
-------

* Power grid: the top's M6 straps start 1 um above the lowest buffer macro,
  so that both 28 um macro rows cross three VDD straps (r21: two for the
  upper row).
* Slew: each slow-corner ECO round reads the pins over 290 ps on its own
  extraction and sizes up their drivers, mostly scan flops whose QN drives
  a long chain link. On r21's routed top this found 20 pins behind 5
  drivers, and none were left after sizing.
* Scan: a synchronizer that ends a chain's ``apb_clk`` slice moves to the
  slice's front, so that no chain's last flop is a synchronizer stage.

A first version repaired slew with the stock repair on estimated wires. It
buffered 3,368 nets (4,724 buffers), setup at SS went from -15.8 to
-138.5 ps after that round, and shift-mode hold at FF ended at -1.3 ps on
the flow's own timing. That version and the whole sign-off started on it
were stopped, and the sizing above replaced it.

Results
-------

The sizing took 4 drivers in the first slow-corner round and none in the
last. The flow ended with 0 ps of setup at SS (the lockup latches) and
+28.1 ps of hold at FF, and the own clock report passed::

  all          SS   43129    508.1    552.2 skew 44.1
  clock_report: SS, 0 misses

The three sign-off checks::

  PASS  crossings    14 of 14 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  ir           0 of 2 items passed
    fail drop/VDD: 2.6157 % (at most 2.5), 18.3 mV at u_buffer0.u_sram3.gen_macro.u_regfile (171.85, 52.8)
    fail drop/VSS: 2.5001 % (at most 2.5), 17.5 mV at u_buffer0.u_sram3.gen_macro.u_regfile (171.85, 52.8)

================================== ============ ============ ============
top, SS                            r20 (5 to 1) r21          r22
================================== ============ ============ ============
upper buffer macros, VDD (mV)      16.2         25.6         18.3
lower buffer macros, VDD (mV)      16.1         17.9         18.0
worst other cell, VDD (mV)         17.1         15.3         12.5
power in the ir check (mW)         140          141          118
================================== ============ ============ ============

The upper and lower macros now drop alike, so the straps' alignment was the
cause of r21's difference. Every macro is still the worst node, about 6 mV
more than the worst other cell, where r20's macros dropped less than its
worst cell. Why the macros beside the longer strip's partitions drop more
than r20's was not found. Each macro's current reaches the grid through
four VDD straps of M5 (0.12 um wide, 0.463 ohm a square in the check's
rules) and their cuts to M6, and the run below tried doubling them. The ir
check run alone read the power at 118 mW, against 141 mW in r21's whole
sign-off, so a whole run would read more drop than this one.

M5 straps at half the pitch
---------------------------

Commit 2f6b449 set the buffer macros' M5 straps at 1.08 um instead of
2.16 um, eight VDD straps to a macro instead of four, and the top was
rebuilt again from its power grid. Only the ir check ran on it, and it
passed::

  PASS  ir           2 of 2 items passed
  Percentage drop  : 2.36 % (VDD), 2.16 % (VSS), at 118 mW

The worst node is still ``u_buffer0.u_sram3`` (16.5 mV, against 18.3), and
the worst other cell dropped 12.2 mV. At the 141 mW that the whole
sign-off reads, the drop would be larger. Nothing else was checked on this
build.

Not done
--------

No whole sign-off ran on commits d7b003a and 2f6b449, so their verdict is
unknown beyond the checks above, and the strip stays at 5.02 to 1
(``signoff/pending``, row top_aspect). The commits stand on the branch
``six-to-one``. What remains for the 6 to 1 strip is a whole sign-off of
commit 2f6b449, where the drop at the buffer macros, read at the full
workload's power, decides.
