r23: the 6 to 1 strip's whole sign-off fails hold at two intake inputs
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
2f6b449 into an empty build folder (started 15:46 UTC, -j 4, 8 threads for
the partition and 7 for the top). The commit holds the 6 to 1 floorplan and
clock tree of run r21 and the fixes of run r22: M6 straps aligned to the
buffer macro rows, the macros' M5 straps at 1.08 um, slew repair by sizing
in the slow-corner ECO rounds, and no chain ending on a synchronizer stage.

The partition passed::

  SIGNOFF PASS wbs_channel: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The top's checks up to static IR drop, in the order the command ran them,
all passed but slack::

  PASS  crossings    14 of 14 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        33 of 36 items passed
    fail hold/func/FF: -0.009603 ns (at least 0), wbf_addr[2] to
      u_intake.u_flush_skid.g_slot[1].addr_q[2]$_DFF_P_/D; 2 of 31232 endpoints miss
    fail hold/shift/TT: -0.005085 ns (at least 0), wbf_addr[2] to
      u_intake.u_flush_skid.g_slot[1].addr_q[2]$_DFF_P_/D; 2 of 31323 endpoints miss
    fail hold/shift/FF: -0.01755 ns (at least 0), wbf_addr[2] to
      u_intake.u_flush_skid.g_slot[1].addr_q[2]$_DFF_P_/D; 2 of 31323 endpoints miss
  PASS  power        8 of 8 items passed
  PASS  ir           2 of 2 items passed
    Percentage drop  : 2.36 % (VDD), 2.16 % (VSS), at 142 mW

So the denser M5 straps hold the drop under 2.5% at the whole workload's
power too, and slew and crossings are closed. The two hold misses are input
paths into the flush skid. The flow's fast-corner round (eco3) left
+28.1 ps of shift-mode hold at FF on its own timer in run r22's build, and
the slow corner's last round (eco4) then repaired setup from -46.3 ps
without a fast-corner round after it, so the top ends on a setup repair
that no hold check at FF follows. The branch ``six-to-one`` now has a fifth
round at FF after it (commit 2e80189), which has not run.

Of the top's later checks, routing, gatesim, exceptions, clocks,
constrained and sdc passed. DRC, mutants and the own checks were still
running when this record was last written, and their verdicts are not
recorded here.

A fifth round at FF (commit 2e80189) was then tried in run r22's working
build. On the flow's timer it found shift-mode hold at FF at -17.3 ps
before the round, as sign-off did, and +30.2 ps after it. Only the
sign-off's slack and electrical checks ran on the result::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        35 of 36 items passed
    fail setup/func/SS: -0.13222 ns (at least 0), wbf_addr[2] to
      u_intake.u_flush_skid.g_slot[1].channel_q[0]$_DFF_P_/D; 3 of 31264 endpoints miss

The input ``wbf_addr[2]`` feeds both the flush skid's address register,
which misses hold at FF, and the channel hash into ``channel_q``, which is
the slow corner's critical path, so the hold cells that the repair puts on
the shared input net cost the hash its setup, and the last round at either
corner undoes the other. The next step is delay on the address register's
own branch (``insert_buffer -load_pins``), which the hash does not pass.

Nothing of this run is merged, and the strip stays at 5.02 to 1
(``signoff/pending``, row top_aspect).
