Verification plan
=================

The block is verified at its top level, ``wbs_top``, by one self-checking
testbench (``tb/wbs_tb.sv``) and a transaction-level reference model
(``tb/wbs_ref_model.sv``). Both were written from the Interface
specification and not from the RTL. The testbench drives every port of the
block, so the four partitions are exercised where they stand, and it checks
every output against the model and against the protocol rules in every
cycle. A second, small bench (``tb/wbs_reset_xcheck_tb.sv``) checks in four
states that no control output is unknown once the resets have acted.

Reference model
---------------

The model keeps every line accepted by either intake port as a *copy*, with
its address, class, both beats and the ``cache_clk`` edge at which its beat 1
was accepted. Copies of one address are numbered in acceptance order. When
both ports complete a line of the same address at one edge, the flush copy
is numbered first, so the demand copy is the newer one. Each copy records
how often it has left the link and when it last left.

A line seen on a link is matched to its copy by its data and checked against
these rules:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - check
   * - channel
     - the line is on the channel given by the hash of its address
   * - data
     - both beats are exactly those of one accepted copy of that address
   * - order per address
     - no copy leaves after a newer copy of its address has left
   * - merge
     - a copy may be skipped only in favour of a newer one, so after
       quiescence the newest copy of every address has left and was the
       last to leave
   * - class
     - a merge keeps the class of the descriptor, so a new copy leaves with
       its own class, the class of an older copy sent after the last one that
       left, or the class that the last one left with, and a copy sent again
       keeps its class
   * - repeat
     - a copy leaves a second time only if a reset of its channel began
       within the lookup window after it left, or while it was on the link
   * - cache reset
     - copies accepted before a cache reset are dropped and need not leave,
       and at most one of them (the line already in the link's line
       register) may leave more than 20 cycles after the reset began

The lookup answer for a request accepted at E0 is the newest copy whose
beat 1 was accepted at or before E0. It must hit with that copy's data while
the copy has not left the link. For ``LOOKUP_WINDOW`` = 12 ``cache_clk``
cycles after the copy's beat 1 leaves, either a hit with that data or a miss
is accepted, because the cache side sees the departure a few cycles late and
the specification gives no bound. After the window it must miss. A copy that
may be sent again after a channel reset keeps the same choice until it has
left again. Dropped copies must miss.

The register model holds the configuration registers of the APB side and
their working copies in ``cache_clk``, the rate and the last latency of each
channel, and the expected line counters. It applies the rate update of the
Interface specification, section Rate controller, in 64-bit signed
arithmetic. The line counters are compared with the distinct copies that
left each link since the last cache reset. The comparison is exact for a
channel without a channel reset since then, and an upper bound otherwise,
because a line sent twice or a shadowed copy freed by the reset handshake
is counted once or not at all.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``tb/wbs_tb.sv``
     - clocks, resets, the block as ``dut``, monitors, checks and the runs
   * - ``tb/wbs_ref_model.sv``
     - hash functions, random source, copy history, lookup answer, register
       model (package ``wbs_ref_model_pkg``)
   * - ``tb/wbs_intake_port.sv``
     - one intake driver (used for ``wbd_`` and ``wbf_``), with gaps before
       and between beats
   * - ``tb/wbs_lookup_port.sv``
     - lookup driver
   * - ``tb/wbs_link_controller.sv``
     - controller model of one channel
   * - ``tb/wbs_apb_master.sv``
     - APB4 master
   * - ``tb/wbs_reset_xcheck_tb.sv``
     - four-state reset check

``cache_clk`` takes its period from ``+period_ns`` (1.111 ns by default).
The four ``ch_clk`` run at 1.25 ns with different phases and ``apb_clk`` at
10 ns. ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk`` is held. The
drivers keep ``valid`` and the data of a beat until it transfers, and they
keep presenting during a reset, so the checks see any transfer taken while a
port should be closed. A line cut by a cache reset is presented again from
beat 0. The random source is a 64-bit xorshift seeded by ``+seed``, so a run
is the same in every simulator.

The controller model gives link credits in one of three modes (continuous,
withheld with single grants, random), never more than ``LINK_CREDIT_MAX``
outstanding and at most a set window. A link keeps the credits it was given,
so a test that needs a closed link first empties the channel, withholds the
credits and then spends the spare ones on lines of its own. The bank idle
levels are either always 1, or dropped 1 to 8 ``ch_clk`` cycles after beat 1
of a line for that bank and raised 8 to 40 cycles later. A test can also
hold any bank busy. Latency reports are sent 40 ``ch_clk`` cycles apart, so
none is dropped.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - rule
   * - ``lkp_rsp_valid``, ``lkp_rsp_hit``
     - 1 at E6 of every accepted request and 0 in every other cycle, hit as
       the model answers
   * - ``lkp_rsp_data``, ``lkp_rsp_last``
     - beat 0 at E7 and beat 1 at E8 with ``lkp_rsp_last`` = 1 on a hit, 0 in
       every other cycle
   * - ``lkp_ready``
     - 0 in the cycle after an accept, 1 whenever the port is idle and out of
       reset
   * - ``chK_valid``, ``chK_first``
     - a line is beat 0 with ``chK_first`` = 1 and beat 1 with
       ``chK_first`` = 0 in the next cycle, with the same address and class,
       and is torn only by the channel's own reset. ``chK_valid`` is never
       unknown after reset
   * - ``chK_credit``
     - no line starts without a credit counted at an earlier edge
   * - same bank
     - a line to a bank starts no sooner than ``PENDING_HOLD`` + 5
       ``cache_clk`` cycles after beat 1 of the previous line to that bank on
       its channel (the hold, the read-pointer synchronizer and the issue and
       SRAM reads)
   * - busy bank
     - with the dropping controller, no line arrives for a bank that the
       controller shows busy because of an earlier line
   * - ready in reset
     - ``wbd_ready``, ``wbf_ready``, ``lkp_ready``, ``chK_valid``,
       ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` as the Interface
       specification, section Resets, requires

A raw reset is asserted between clock edges. The cache reset reaches the
ready registers through its synchronizer and the two-stage reset pipeline,
so the ports must be closed from the fourth ``cache_clk`` edge after the
assertion. The link and the register port must be closed from the second
edge of their own clock. The first edge at which each port accepts after a
release is checked exactly, as the Interface specification, section First
cycle after a reset, gives it.

Runs
----

A run is selected by ``+test=NAME`` with an optional ``+seed=N``. Every run
ends by letting all lines leave, then checks the stream and reads the line
counters of every channel. Each has a watchdog of 150 us of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - contents
   * - ``workload``
     - Both ports busy on lines to different channels (demand to 0 and 1,
       flush to 2 and 3), new addresses, banks in turn, credits continuous,
       lookups in 30% of cycles. Intake is measured over 2000 cycles after a
       300-cycle start. Then both ports send to channel 0 alone, without
       lookups, and its link is measured over 2000 ``ch_clk0`` cycles.
   * - ``lookup_races``
     - Lookups in every cycle (two passes, one cycle apart) from the last
       beat of a line to well after its commit, on both ports. The same with
       the channel's descriptors full, so the line waits in the skid buffer,
       together with lookups of every held line. A rewrite of an address
       whose old copy waits in the crossing FIFO. A newer copy whose beats
       are 4 and 20 cycles apart while the old copy waits in the FIFO.
   * - ``merge_issue``
     - A bank held busy with a committed line, a second copy sent, and the
       bank released at every offset from 0 to 13 cycles, so that merge and
       issue meet in every order. Lookup hits among 16 lines being drained.
       Two lines to one bank and a younger line to another bank, both banks
       released together. The same address on both ports, flush first,
       demand first and in the same cycle, with the channel full and with
       room. Four copies of one address back to back.
   * - ``reset_cache``
     - Six cache resets in mid-traffic with channel 0's FIFO empty, half
       full and full, after different numbers of lines have passed. A
       register read of ``RATE`` in the reset must fail. Intake and lookup
       are presented through the reset and must be taken at the first edge
       the specification allows.
   * - ``reset_channel``
     - Nine channel resets, over all four channels, at three fill levels,
       just after a line has left (so its departure may not have been seen),
       with an issued flush copy superseded by a demand copy. One credit is
       given at the first edge that counts, and exactly one line must follow.
       The superseded copy must not leave after the reset. A second reset
       follows a first one after 1 to 16 ``ch_clk`` cycles, while the crossing
       is still being cleared. Then the intake credits of every channel are
       counted.
   * - ``reset_apb``
     - Four register resets in mid-traffic, one cutting a configuration
       write. A read at the first edge after each reset returns the reset
       value, and a latency report afterwards is applied with the reset
       configuration.
   * - ``credits``
     - Channel 0 at a flush rate of 1 with its link closed, the flush port
       always busy. At most ``FLUSH_CAP`` flush lines (plus the skid buffer)
       may enter, and the reserved descriptors must still take demand lines.
       Then the link opens and demand lines to channel 0 are measured while
       the flush port stays busy.
   * - ``bank_pending``
     - Six lines to one bank behind a controller that keeps it idle. Two
       lines to one bank and one to another with no link credit for 110
       cycles. Sixty lines to three banks behind the dropping controller
       with random credits.
   * - ``apb_regs``
     - Reset values of all 32 registers, ``apb_paddr[1:0]`` ignored, five
       unmapped addresses, byte strobes on every configuration register,
       writes to read-only registers, eight rate updates, and the line
       counters after traffic.
   * - ``random``
     - Ten phases of random traffic with address reuse, gaps, random credit
       modes, windows and bank behaviour, and one random event per phase: a
       reset of any domain, a rate update, or all links opened. Seeds 1, 2
       and 3.

The intake credit count used by ``reset_channel`` relies on head-of-line
order in a skid buffer. With the link of channel K closed, ``DESCRIPTORS``
demand lines to K are sent and then a line to another channel, which must
leave. One more line to K and another probe follow, and that probe must not
leave while K stays closed. A lost credit fails the first part, and a
duplicated one the second.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - figure
     - goal
     - measured on the RTL
   * - ``intake_lines_per_kcycle``
     - at least 990
     - 1000
   * - ``link_lines_per_kcycle``
     - at least 495
     - 500
   * - ``demand_link_lines_per_kcycle``
     - at least 450
     - 253 (fails)

Each figure is printed as ``FIGURE name N`` and the run fails below its goal.
Every run also prints ``FIGURE cycles N``, its length in ``cache_clk``
cycles.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - finding
     - covered by
   * - R1
     - ``lookup_races``: lookups in every cycle from the last beat to the
       commit, with and without intake credits
   * - R2
     - ``lookup_races``: lookups of lines in the FIFO and the link register
       with the link closed, and a rewrite while the old copy is in the FIFO
   * - R3
     - ``merge_issue``: merge with a gap between beats while the bank turns
       idle, merge against issue at every offset, lookups during drains
   * - R4
     - ``workload``: ``link_lines_per_kcycle``
   * - R5
     - ``merge_issue`` and ``bank_pending``: the younger line to an idle bank
       leaves second, and the same-bank check in every cycle
   * - R6
     - ``reset_cache`` and ``reset_channel``: each reset alone in
       mid-traffic at three fill levels and several pointer values, and the
       first access after it
   * - second review, case 1
     - ``merge_issue``: the same address on both ports in either order and
       in one cycle, with the channel full
   * - second review, case 2
     - ``lookup_races``: a newer copy whose beats are apart while the old
       copy waits in the FIFO
   * - second review, case 3
     - ``merge_issue``: copies of one address back to back, and
       ``reset_channel``: a superseded copy is not sent after a channel reset
   * - second review, case 4
     - ``reset_channel``: resets asserted at different phases just after a
       departure, then the intake credit count of every channel
   * - second review, case 5
     - ``credits``: ``FLUSH_CAP`` and demand throughput behind a throttled
       flush stream
   * - second review, case 6
     - ``bank_pending``: a controller that keeps the bank idle, a link
       without credit for 110 cycles, and the same-bank check in every run

Running
-------

``make bench`` runs every run in the four-state simulator and
``make bench-verilator`` the same in Verilator, each failing if any run
fails. ``make xcheck`` runs the reset check. The simulator and its options
are set in ``tools/sim.mk``. The bench writes no files and uses no
hierarchical reference into ``dut``, so the sign-off command can run it on
the RTL and on netlists. All twelve runs together take about 6 s in
Verilator.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - run
     - result
     - note
   * - ``credits``
     - fails
     - Demand lines leave at 253 per 1000 ``ch_clk`` cycles, and flush lines
       take the other half of the link although the flush rate is 1. With
       the flush port idle the same demand stream reaches 497. The reserved
       descriptors (``DESCRIPTORS`` - ``FLUSH_CAP``) are each busy for about
       40 cycles, much of it behind flush lines in the crossing FIFO, and a
       flush line is issued whenever no demand line is eligible, whatever the
       rate. The cap keeps demand traffic moving but not at link speed.
   * - every other run
     - passes
     - in Verilator and, by its own checks, in the four-state simulator

Not covered
-----------

* Scan shift, netlists and timing. The bench runs on netlists under the
  sign-off command, and scan has its own simulation.
* ``DESCRIPTORS`` other than the value in ``wbs_pkg``. The bench reads the
  package, so it runs at any size, but only one size is run.
* The exact cycle in which a merge meets an issue is reached by sweeping the
  release of the bank, not by observing it, because the bench cannot look
  inside the block.
* The ratio of flush to demand issues at a given rate. Only its effect on
  throughput is measured.
* Resets of two domains at the same time.
* Latency reports closer than 16 ``ch_clk`` cycles, which may be dropped, and
  controller reads that make a bank busy without a line.
* Counter wrap-around and ``apb_pprot``, which is driven at random but has no
  effect to check.
