r13: intake clock gates, flat timing by the library's conditions, and the top's sign-off
======================================================================================

The top was rebuilt from its routed database (the four repair stages, the
final database, GDS and timing views) at 7 threads with the scripts of
commit 407de47, on the unchanged partition. The partition's GDS, DEF and
netlist have the same SHA-256 sums as in its whole sign-off of run r12,
which therefore stands for it. The sign-off command then ran twice on the
whole top with ``--record`` (commits f798e4f and 9683264), and the own
checks ran on the same build.

Causes and fixes
----------------

Port skew. In r12 the 247 port registers over the 5% window were the demand
skid's high halves, behind ICGx1 gates with trees four levels deep. A gate
fed from a BUFx6f leaf saw 46 ps of slew and drove its tree's root at 59 to
68 ps. The first repair stage now measures, at SS, the latest port register
behind each clock gate against the mean arrival of the clock's registers,
and a gate more than 2.5% of the period past that mean becomes an ICGx3 and
its driving buffer a BUFx12f. On the routed database this sized five gates
of the two skids and three leaf buffers. A trial on the r12 layout had
found ICGx2, ICGx3 and ICGx5 within 2 ps of each other, and the leaf buffer
worth another 9 ps.

============================== ============ ============
port skew, ``cache_clk``       r12          r13
============================== ============ ============
SS (limit 55.6 ps)             64.9 ps      43.7 ps
TT                             not recorded 40.3 ps
FF                             not recorded 37.8 ps
registers over the window      247 of 2,554 0 of 2,554
============================== ============ ============

The latest port register is still ``g_slot[1].high_q[152]`` of the demand
skid, at 0.700 ns against a mean of 0.656 ns at SS.

Flat timing. Two changes to the flat check, both described in the
Verification document, section Own checks. It now times the library's
conditional checks, so that in shift mode, where ``scan_en`` holds every SE
pin at 1, a scan flop's D pin is not timed and its SI pin is. The default
arcs had timed the D pins of the partitions' own crossings, which in shift
mode are clocked along separate branches from the west end, and missed by
up to 53.3 ps there. It also counts the top's port budgets from the top's
own registers, as the top's sign-off does, by holding the partitions' clock
pins while the constraints are read. Counted from a partition register, an
intake input read -4.3 ps of functional hold at FF that the sign-off met
(+11.2 ps).

Repair stages
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - cells added
     - nets routed again
     - before (setup / hold, ps)
     - after
   * - eco1
     - SS
     - 0, 5 gates and 3 buffers resized
     - 152
     - -49.0 / +11.7
     - met / +24.5
   * - eco2
     - TT
     - 19
     - 46
     - met / -0.0
     - met / +20.6
   * - eco3
     - FF
     - 7,983
     - 16,210
     - met / -19.3
     - met / +27.1
   * - eco4
     - SS
     - 0
     - 164
     - -137.4 / +45.5
     - met / +45.5

These figures are the layout tool's own, on its extraction. Every stage
routed without a violation or an antenna violation. The hold-buffer share
of the top fell from 9.07% to 9.02%.

The whole sign-off
------------------

The first run failed only on the pending row of port skew, under which
nothing failed any more::

  SIGNOFF FAIL wbs_top (not signed off): 26 passed; failed: clocks;
    open: power, ir
  FAIL  clocks     13 of 14 items passed
    fail pending/*: nothing fails under the pending row wbs_top:clocks: remove the row

The row was removed, and the whole sign-off ran again:

::

  SIGNOFF OPEN wbs_top (not signed off): 27 passed; open: power, ir;
    not applicable: frozen, antenna, rebuilt, faults, record
  PASS  clocks     13 of 13 items passed
  PASS  slack      36 of 36 items passed
  PASS  drc        3 of 3 items passed
  PASS  lvs, crossings, electrical, routing, gatesim, mutants, equiv, rtl, ...
  OPEN  power      error run: power.macro_mw: fakeregfile_64x64 must be a macro
                   of the layout, with a power above zero

Every figure of the second run equals the first's. Power and IR drop are
open under the pending rows of the locked macro power entry, which names
``fakeregfile_64x64`` where the layout has ``fakeregfile_128x64``.

=============== ======== ======== ========
worst slack, ps SS       TT       FF
=============== ======== ======== ========
output setup    +10.4    +178.7   +271.8
hold, func      +47.0    +31.6    +11.2
hold, shift     +47.0    +24.1    +3.3
=============== ======== ======== ========

Setup to the lockup latches reads 0 ps, as they borrow within their limit.
On flip-flop D pins the worst setup slack is +12.7 ps at SS (an intake
skid's ``channel_q``), read by the layout tool's timer from the sign-off's
SS parasitics of the second run, with the same constraints.

Own checks
----------

================================ ======================================
check                            result (run r13)
================================ ======================================
flat setup, SS                   met (latches borrow within limit)
flat hold, functional, SS/TT/FF  +45.5 / +33.5 / +12.1 ps
flat hold, shift, SS/TT/FF       +36.8 / +20.3 / +9.6 ps
cache_clk insertion, SS          692.0 ps (fails 595)
partition pins, SS               419.6 to 441.6 ps
skew through the hierarchy       121.5 / 84.8 / 71.2 ps (SS fails 100)
utilization, plain channel       partition 62.6%, top 41.2%, 11.88 um
SLVT share                       0.2% partition, 6.2% top
hold-buffer share, top           9.02% at each corner (limit 10%)
scan shift, top                  16 chains, 2,996 flops longest, 0 errors
four-state reset check           no unknown control output
================================ ======================================

The first flat run of the own checks used the default arcs' replacement
but not yet the top's reference register, and failed functional hold at FF
by 4.3 ps. The flat figures above are from ``scripts/flat_timing.tcl`` of
commit f798e4f on the same build.

A fourth attempt at skew and insertion
--------------------------------------

A trial applied the same gate sizing to every clock gate whose registers
end late, not to port registers alone. It sized seven gates, two of them
the buffer's write entries, and left the top's latest sink and the skew
through the hierarchy unchanged at 692.0 and 121.5 ps, because the latest
sinks are the read clocks of ``u_buffer3``'s four macros (689.6 to
692.0 ps). After them come the demand skid's registers at up to 682.2 ps,
and 563 top registers end after 670 ps, where the skew limit would need all
of them with the earliest partition register at 570.5 ps. It was not taken
into the flow.

The trial's build folder first linked the partition's folder of the main
build, and its make rebuilt the partition's stages from hold repair on in
that folder while the first sign-off ran. The rebuilt databases, DEF and
GDS had the same SHA-256 sums as before, and the three timing views, which
it had removed when it was stopped, were written again and matched the sums
that the top's stages had recorded. The first run's checks passed
regardless, and the second run read the restored files.

Not run
-------

The partition's sign-off was not run again, as its inputs are unchanged.
``make signoff`` from a clean checkout was not run in this round, and
neither was the scan shift of the partition.
