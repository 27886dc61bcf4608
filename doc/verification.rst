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
its address, class, both beats and the ``cache_clk`` edge and time at which
its beat 1 was accepted. Copies of one address are numbered in acceptance order. When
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
       and none of them may leave more than 20 cycles after the reset
       began, because a line that waits for a credit in the link's line
       register is dropped as well
   * - flush pace
     - over any interval, the flush lines that leave a channel are at most
       ``FLUSH_BURST_LINES`` more than the channel's ``RATE`` / 256 summed
       over the ``cache_clk`` cycles of the interval

The lookup answer for a request accepted at E0 is the newest copy whose
beat 1 was accepted at or before E0. It must hit with that copy's data while
the copy has not left the link. For ``LOOKUP_WINDOW`` = 12 ``cache_clk``
cycles after the copy's beat 1 leaves, either a hit with that data or a miss
is accepted, because the cache side sees the departure a few cycles late and
the specification gives no bound. After the window it must miss. A copy that
may be sent again after a channel reset keeps the same choice until it has
left again. Dropped copies must miss.

The flush pace is checked with a token count of the model's own. It gains
``RATE`` (at least 1) every ``cache_clk`` cycle up to ``FLUSH_BURST_LINES`` lines, and
each flush line seen on the link takes one line from it, which must be there.
``FLUSH_BURST_LINES`` is 12: the two lines of tokens that the partition may
hold, one for the order of gain and issue within a cycle, and the eight lines
of the crossing FIFO and the link's line register, which may all have been
issued before the interval began. The partition takes a new rate some cycles
after the model, so for 64 cycles after any change of the model's rate (a
report, a clamp to new bounds or a cache reset) the higher of the old and new
rates is counted. Lines sent again after a channel
reset are issued again and count as well. The count may only be looser than
the partition's, never tighter, so a run fails only on a line issued without
a token.

The register model holds the configuration registers of the APB side and
their working copies in ``cache_clk``, the rate and the last latency of each
channel, and the expected line counters. It applies the rate update of the
Interface specification, section Rate controller, in 64-bit signed
arithmetic, and clamps the rate to the new bounds whenever a configuration
reaches the cache side. An APB reset returns the APB registers to their reset
values at its assertion, and the working copies keep the programmed values
until the push after the reset, which the model applies at the release. A
latency report that crosses during the reset is therefore applied with the
programmed copies. The line counters are compared with the distinct copies that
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
     - hash functions, random source, copy history, lookup answer, flush
       pace, register model (package ``wbs_ref_model_pkg``)
   * - ``tb/wbs_intake_port.sv``
     - one intake driver (used for ``wbd_`` and ``wbf_``), with gaps before
       and between beats
   * - ``tb/wbs_lookup_port.sv``
     - lookup driver
   * - ``tb/wbs_link_controller.sv``
     - controller model of one channel
   * - ``tb/wbs_apb_master.sv``
     - APB4 master, with optional back-to-back transfers
   * - ``tb/wbs_reset_xcheck_tb.sv``
     - four-state reset check
   * - ``tb/wbs_hold_probe.sv``
     - monitor of the pending hold timer, bound into each scheduler by
       ``make hold-margin`` and never part of the bench

``cache_clk`` takes its period from ``+period_ns`` (1.111 ns by default).
The four ``ch_clk`` run at 1.25 ns with different phases and ``apb_clk`` at
10 ns. ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk`` is held. The
drivers keep ``valid`` and the data of a beat until it transfers, and they
keep presenting during a reset, so the checks see any transfer taken while a
port should be closed. A line cut by a cache reset is presented again from
beat 0. The APB master changes its outputs on the falling edge of
``apb_clk``. A transfer whose setup edge or access edge finds ``apb_rst_n``
low is abandoned there, with ``psel`` and ``penable`` dropped at the next
falling edge. The four writes of every rate configuration go back to back,
each setup phase directly after the access phase before it. Every other
transfer follows an idle cycle. The random source is a 64-bit xorshift
seeded by ``+seed``. A run repeats exactly in one simulator, but several
processes draw from the source at one edge, and their order can differ
between simulators, so a random run is not cycle for cycle the same in both.

New addresses are drawn at random and then set to a wanted bank through
``addr[6:2]``, which feed the bank bits one to one, and to a wanted channel
through ``addr[1:0]``, which the bank fold leaves out. Unless a test names a bank, each channel takes the 32 banks
in turn.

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
       SRAM reads). When a cache reset has fallen since that line, or the
       line was one that a cache reset dropped, the bound is
       ``PENDING_HOLD`` cycles. The check spans cache resets and restarts
       only at a reset of the channel
   * - busy bank
     - with the dropping controller, no line arrives for a bank that the
       controller shows busy because of an earlier line
   * - held bank
     - no line leaves for a bank that ``chK_bank_idle`` has shown busy from
       two ``ch_clk`` cycles before the line's beat 1 was accepted until the
       line starts. The bank idle register and its synchronizer take about
       3.5 ns, and the line cannot be eligible before its commit, at least
       5.5 ns after that beat, so the bank was seen busy throughout
   * - flush pace
     - the model's flush pace rule, at every flush line on every link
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
     - Every channel's flush rate is raised to ``8'hC0`` (the reset ceiling),
       where the link and not the rate limits flush lines. Both ports busy on
       lines to different channels (demand to 0 and 1, flush to 2 and 3),
       new addresses, banks in turn, credits continuous, lookups in 30% of
       cycles. Intake is measured over 2000 cycles after a 300-cycle start.
       Then both ports send to channel 0 alone, without lookups, and its link
       is measured over 2000 ``ch_clk0`` cycles. Last, the bank map: for each
       of the five bank bits, channels 0 and 2 hold busy the sixteen banks
       with that bit at 1 and channels 1 and 3 those with it at 0, and each
       channel gets four lines to held banks and four to idle ones. The
       lines to idle banks must leave within 600 cycles, and the others
       must wait until the banks are released.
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
       room. Four copies of one address back to back. Staged writes: with
       the link closed, two or three new lines of one channel complete on
       both ports at one edge, so they are granted two cycles apart and each
       writes the buffer before the top has seen the commit of the one
       before. Each line is looked up after its commit, twice, and then
       leaves on the opened link.
   * - ``reset_cache``
     - Six cache resets in mid-traffic with channel 0's FIFO empty, half
       full and full, after different numbers of lines have passed. A
       register read of ``RATE`` in the reset must fail. Intake and lookup
       are presented through the reset and must be taken at the first edge
       the specification allows. Then 32 pairs of cache resets, the second
       asserted 0 to 31 cycles after the first ends, so that some fall one to
       three cycles after the crossing handshake of the first has completed.
       Two lines per channel wait at the ports through the second reset and
       are written into every crossing FIFO as soon as it ends. Then 16
       reads of ``RATE`` cut by a cache reset at different points of the
       snapshot, each of which must return the old rate, the reset rate or
       an error with 0. Last, 16 cache resets asserted 1 to 4 cycles after a
       line has left a closed channel on a single credit, with two lines to
       the same bank presented through the reset. The first issues as soon
       as the crossing runs again, and the second must still wait for its
       pending hold. Last, a line waits for a credit in channel 0's line
       register through a cache reset of 4, 8 and 13 cycles, and a second
       line to its bank is sent 30 cycles after the release. Once the
       credits return, the held line must never leave, the second must
       leave exactly once, and the same-bank check applies between them.
       Last, the handshake check of latency reports (below) after cache
       resets.
   * - ``reset_channel``
     - Nine channel resets, over all four channels, at three fill levels,
       just after a line has left (so its departure may not have been seen),
       with an issued flush copy superseded by a demand copy. One credit is
       given at the first edge that counts, and exactly one line must follow.
       The superseded copy must not leave after the reset. A second reset
       follows a first one after 1 to 16 ``ch_clk`` cycles, while the crossing
       is still being cleared. Then 28 cache resets, each followed by a reset
       of one channel asserted 0 to 27 ``cache_clk`` cycles after the cache
       reset ends, which covers every cycle of the handshake's CLEARED and
       DONE states, with lines to that channel and the next written into the
       FIFO as soon as the cache side runs. Then 16 channel resets asserted 1
       to 4 ``ch_clk`` cycles after a line has left on a single credit, with
       two lines to the same bank waiting in the descriptors. Then, on
       every channel, an issued demand copy waits in the FIFO of a closed
       link, a channel reset reverts it, and a newer demand copy of its
       address is sent 0 to 15 cycles after the reset is asserted. Where
       the FIFO clear falls between the newer copy's merge search and its
       commit, the old copy is freed at the commit with its demand credit.
       Then the intake credits and the flush credits of every channel are
       counted. Last, the handshake check of latency reports (below) after
       channel resets.
   * - ``reset_apb``
     - Four register resets in mid-traffic, each with a configuration
       write presented while it is asserted. A read at the first edge after
       each reset returns the reset value, and a latency report afterwards
       is applied with the reset configuration. Then channel 0 gets a
       target of 1000, a gain of 64 and bounds of 0 and 255, and ``RATE`` is
       brought to 100 by one report. A register reset is asserted in the
       middle of an ``apb_clk`` cycle for 40 cycles, and a report of 1010 is
       sampled at its twelfth edge. ``RATE`` read 400 cycles after the
       release must be 90, the programmed copies' result within the reset
       bounds. This is done twice, first with one more configuration write
       before the reset, so that the two tries meet both parities of the
       writes and pushes made since power-up. Last, with ``RATE`` at 200 and
       bounds of 0 and 255, a write of ``CEIL`` = 0x50 is cut by a 10-cycle
       register reset half a cycle after its setup edge, then in a wait
       state (as the second of two writes back to back, half a cycle after
       its first access edge), and last a quarter cycle before its setup
       edge. The master must see no ``pready``, and 400 cycles after the
       release ``RATE`` and ``CEIL`` must both read 0xC0.
   * - ``credits``
     - Channel 0 at a flush rate of 1 with its link closed, the flush port
       always busy. At most ``FLUSH_CAP`` flush lines (plus the two lines of
       the skid buffer) may enter, and the ``DEMAND_RESERVE`` descriptors
       must still take demand lines. Then the link opens and demand lines to
       channel 0 are measured while the flush port stays busy. Last, the
       rate is set to ``8'h30`` with both ports busy on channel 0, and the
       flush lines are measured. Then, on each channel, ``DESCRIPTORS`` - 1
       demand lines wait behind a closed link, one credit is given and the
       last line is sent 0 to 9 cycles later, so that in one of these tries
       the last descriptor is taken at the edge at which the departing line
       frees its own. Every line must then leave with its own address. Each
       try starts at the ``cache_clk`` edge that follows an edge of the
       channel's ``ch_clk`` most closely, because the departure is seen at an
       edge that depends on the phase of the two clocks.
   * - ``bank_pending``
     - Six lines to one bank behind a controller that keeps it idle. Two
       lines to one bank and one to another with no link credit for 110
       cycles. Sixty lines to three banks behind the dropping controller
       with random credits.
   * - ``apb_regs``
     - Reset values of all 32 registers, ``apb_paddr[1:0]`` ignored, five
       unmapped addresses, byte strobes on every configuration register,
       writes to read-only registers, eight rate updates, and the line
       counters after traffic. Then scan mode with ``scan_clk`` held: a
       line waits on every link and gets a credit, and a read of ``TARGET``
       is started. For 20 ``apb_clk`` cycles no line may start and
       ``apb_pready`` must stay 0, and the read must complete correctly once
       ``scan_mode`` returns to 0.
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
duplicated one the second. The flush credits are counted in the same way on
the flush port, with ``FLUSH_CAP`` flush lines to K. A flush credit returned
for a demand line, or lost, fails this count.

The handshake check of latency reports rests on the states of the crossing's
reset handshake in the Specification, section Resets, and not on the
Interface specification, which gives the handshake no fixed length. Each
synchronizer there takes more than one period of its clock, and the cache
side takes a report two cycles after its synchronizer, only in RUN. After a
channel reset, ``hack`` rises at ``ch_clkK`` edge 3 at the earliest. The cache
side sees it more than one cycle later, enters CLEARED at the next edge and
DONE four edges after that. The channel side sees ``creq`` fall more than one
``ch_clkK`` period later and drops ``hack`` at its next edge. The cache side
reaches RUN three cycles after it sees ``hack`` at 0, so a report sampled at
edge ``e`` can be taken only if ``(e - 3)`` ``ch_clkK`` periods exceed six
``cache_clk`` periods and two ``ch_clkK`` periods. After a cache reset the
cache side leaves reset at edge 5 (Interface specification, section First
cycle after a reset), so DONE comes at edge 9 at the earliest, and the bound
is ``e`` periods against eight ``cache_clk`` periods and two ``ch_clkK``
periods. At the bench's periods every report sampled at edges 3 to 10 after
a channel reset, and 3 to 9 after a cache reset, must be lost. The check
sends one report per reset on every channel at each of these edges and
fails on any that reaches ``LATENCY``. A cache side that left DONE before
``hack`` had fallen would take reports from about edge 7.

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
     - 499
   * - ``demand_link_lines_per_kcycle``
     - at least 489
     - 495
   * - ``flush_link_lines_per_kcycle``
     - at least 205
     - 211

Each figure is printed as ``FIGURE name N`` and the run fails below its goal.
Every run also prints ``FIGURE cycles N``, its length in ``cache_clk``
cycles. The link figures count lines per 1000 ``ch_clk`` cycles over a
window of 2000 ``ch_clk`` cycles, which is 2250 ``cache_clk`` cycles.

The goal of ``demand_link_lines_per_kcycle`` follows from the
specification. The link carries one line per two ``ch_clk`` cycles, 500 per
1000 cycles. At ``RATE`` = 1 the token count gains 1/256 of a line per
``cache_clk`` cycle, so at most 2250 / 256 + 2 = 10.8 flush lines leave in
the window, the 2 being the lines of tokens held at its start. That is 5.4
per 1000 cycles. ``DEMAND_RESERVE`` is sized in the Specification, section
Sizing, so that demand lines alone keep the link busy (11.2 descriptors in
flight at link speed against 12), and demand lines can therefore take
500 - 5.4 = 494.6 lines per 1000 cycles. As for ``link_lines_per_kcycle``,
5 lines are allowed for the ends of the window, which gives 489.

The goal of ``flush_link_lines_per_kcycle`` is the rate less the burst of
the pace rule. At ``RATE`` = ``8'h30`` the flush may take 48 / 256 of a line
per ``cache_clk`` cycle, 421.9 lines in the window. The flush lines must be
there to take it. The two ports alternate on one channel, so each gets half
of the link (0.222 lines per ``cache_clk`` cycle) against the rate's 0.1875,
and flush lines collect in the descriptors up to ``FLUSH_CAP``. A rate above
half the link would measure the intake's alternation and not the
scheduler. With the 12 lines of ``FLUSH_BURST_LINES`` taken off, the goal is
(421.9 - 12) / 2 = 205 per 1000 cycles. A scheduler that lets demand lines
go ahead of a flush line holding a token falls below it.

Measurements
------------

The bench also prints three quantities for which the Interface
specification gives no bound, and checks them against nothing. Every run
prints the most wait states it saw on a read of ``RATE``, ``LATENCY``,
``FLUSH_LINES`` or ``DEMAND_LINES`` that began and ended with the cache side
out of reset, and on a configuration write. A write is counted by what came
just before it: no write, a write with one idle cycle between, or a write
back to back. Every run with a cache reset prints the latest ``cache_clk``
edge, counted from the fall of that reset, at which beat 1 of a line
accepted before it was on a link.

With ``+sweep_reports``, ``reset_channel`` and ``reset_cache`` extend their
handshake check of latency reports to a sweep. For each edge from 3 to 48
after the release of a 4-cycle reset (of every channel, or of the cache),
each controller sends one report sampled at that edge, and ``LATENCY`` is
read back 40 ``ch_clk`` cycles later. The gain is 0 during the sweep, so the
reports leave ``RATE`` alone. The sweep prints the edges of the lost reports
and fails only as the handshake check does. It is not part of the bench
list.

The figures below were measured by the bench of commit 90dc719 on the RTL
of commit 73fde07, which that commit leaves unchanged, in both simulators,
which gave the same largest values.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - quantity
     - largest seen
     - runs
   * - wait states of a status read
     - 3
     - every run
   * - wait states of a configuration write after no write
     - 0
     - every run but ``lookup_races``, ``merge_issue`` and ``bank_pending``
   * - the same, one idle cycle after a write
     - 1
     - ``reset_apb``, ``reset_cache``, ``reset_channel``
   * - the same, back to back after a write
     - 2
     - ``credits``, ``apb_regs``, ``reset_apb``, ``random``
   * - edge of the last beat 1 of a held line after a cache reset fell
     - 7
     - ``reset_cache``, and ``random`` with seed 3 in Verilator
   * - edge of the last lost report after a channel reset
     - 11
     - ``reset_channel`` with ``+sweep_reports``
   * - edge of the last lost report after a cache reset
     - 11 on channels 0 to 2, 10 on channel 3
     - ``reset_cache`` with ``+sweep_reports``

In both sweeps every report from edge 3 up to the edge in the table was
lost and every later one was delivered.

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
   * - S1
     - ``merge_issue``: the same address on both ports in either order and
       in one cycle, with the channel full
   * - S2
     - ``lookup_races``: a newer copy whose beats are apart while the old
       copy waits in the FIFO
   * - S3
     - ``merge_issue``: copies of one address back to back, and
       ``reset_channel``: a superseded copy is not sent after a channel reset
   * - S4
     - ``reset_channel``: resets asserted at different phases just after a
       departure, then the intake credit count of every channel
   * - S5
     - ``credits``: ``FLUSH_CAP`` with the link closed, demand throughput
       behind a flush stream at rate 1, and the flush share at ``8'h30``.
       The flush pace rule in every run
   * - S6
     - ``bank_pending``: a controller that keeps the bank idle, a link
       without credit for 110 cycles, and the same-bank check in every run
   * - F1
     - ``workload``: the bank map on every channel, and the held-bank check
       in every run
   * - F2
     - ``merge_issue``: staged writes
   * - F4
     - ``workload``: ``intake_lines_per_kcycle``

Protocol model counterexamples
------------------------------

Each counterexample of the Protocol model has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - counterexample
     - directed test
   * - write data taken from the staging head
     - ``merge_issue``, staged writes: lines granted to one channel two
       cycles apart, each looked up after its commit and then sent, and both
       must return the line's own beats
   * - stale acknowledge after a cache reset
     - ``reset_cache``: a second cache reset 0 to 31 cycles after the first
       ends, with every FIFO written at once after it
   * - channel reset during DONE
     - ``reset_channel``: a channel reset at each of 28 cycles after a cache
       reset ends, with the FIFO written as soon as the cache side runs

The handshake's states cannot be seen at the ports, so these tests sweep the
time of the second reset instead. A lost line fails the final check that
every line has left, a line read from an unwritten FIFO word carries data of
no accepted copy, and a lost or duplicated intake credit fails the credit
count that closes ``reset_channel``.

Running
-------

``make bench`` runs every run in the four-state simulator and
``make bench-verilator`` the same in Verilator, each failing if any run
fails. ``make xcheck`` runs the reset check. The simulator and its options
are set in ``tools/sim.mk``. The bench writes no files and uses no
hierarchical reference into ``dut``, so the sign-off command can run it on
the RTL and on netlists. All twelve runs together took 5.2 s in the
sign-off's bench check on commit d657937 (Verilator) and 6.9 s in the
four-state simulator on one thread, not counting the builds. The longest
runs were ``reset_channel`` (0.9 s, 17 us simulated) and ``credits``
(0.9 s).

``make hold-margin`` runs every run in the four-state simulator with
``tb/wbs_hold_probe.sv`` bound into each scheduler. The probe keeps two
copies of the pending hold timer, one cleared by a reset or FIFO clear and
one not, and counts in cycles how long before the first issue after the
clear each end that only the uncleared copy has comes, both to any bank and
to the bank of that end. A run fails when such an end meets a pending flag.

Results
-------

All twelve runs pass in Verilator and in the four-state simulator on the RTL
with the rotated bank fold, the alternation of flush and demand and the clamp
at every visit. The figures are those of the table above.

The register reset checks of ``reset_apb``, the held-line check of
``reset_cache`` and the same-bank check across cache resets were run in both
simulators on the RTL of commit ae3b258, before the register file and link
mends, and on that of commit 73fde07, after them. The first message of each failing
run is given below. With ``+max_errors=50``, ``reset_apb`` also failed the
cut in the first access cycle and in a wait state (``RATE 80 CEIL
000000c0``) on ae3b258, and ``reset_cache`` failed all three reset lengths,
each with a same-bank failure and a held line that left. The cut in the
setup phase passed on every RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - run
     - commit ae3b258
     - commit 73fde07
   * - ``reset_apb``
     - fails in both simulators: ``RATE of channel 0 after a report in a
       register reset (without an extra write): 32 pslverr 0, expected 90``
     - passes in both
   * - ``reset_cache``
     - fails in both: ``ch0: line 2ad8e5410c to bank 5 starts 1.250 ns
       after the last line to it``
     - passes in both
   * - ``random``, seed 1
     - passes in the four-state simulator, fails in Verilator: ``ch3: line
       51e6189c3a to bank 14 starts 6.250 ns after the last line to it``
     - passes in both
   * - ``random``, seed 2
     - passes in the four-state simulator, fails in Verilator: ``channel 0
       sent 1 lines held before the cache reset``
     - passes in both
   * - the other eight runs
     - pass in both
     - pass in both

Which try of the register reset check fails on ae3b258 depends on the parity
of the writes and pushes before it. With one more write placed before both
tries in a copy of the bench, the try with the extra write failed as well
(``32 pslverr 0, expected 90``). On 73fde07 ``make hold-margin`` passed
every run in the four-state simulator, with 404 stale ends, none harmful,
the nearest 4 cycles before the scheduler next chose a line, and 4 before it
next chose one for the same bank, and the reset check (``make xcheck``),
which uses none of the changed files, passed. The checks lengthen
``reset_apb`` from 3,128 to 7,926 ``cache_clk`` cycles (0.7 s in Verilator)
and ``reset_cache`` from 10,212 to 11,931 cycles (1.0 s). The sign-off of
both levels in run r26 (commit 52b1bab) ran the bench, its gate-level
simulation, coverage and mutants with these checks, and all passed.

The figures below come from the sign-off coverage and mutant checks of both
levels' whole sign-offs in run r20 (commit 406ddfa, 32 descriptors), with the
full bench and its departure tries. The same checks in run r24 (commit
d447bcd, the 6 to 1 strip, same RTL) gave the same figures and the same
verdict for every mutant. In run r26 (commit 52b1bab), with the mended
register file and link and the new checks, the top's lines and branches
grew to 958 and 327, of which the same one branch is uncovered, and the
mutants drawn, caught and surviving were the same in number, with the top's
survivor 109 numbered 110. They equal the figures of run r15
(commit 806e89d, 34 descriptors) and of the earlier runs, and the
mutants drawn and their verdicts are those of the same checks on commit
cacea8a, before the departure tries were added. Run r27 (commit ce31080)
ran the bench of commit 90dc719, which adds the reverted-copy tries, the
flush credit count and the handshake check of latency reports, in both
levels' whole sign-offs. The bench, its gate-level simulations and coverage
passed, and the figures were those of run r26, except that the partition's
survivor 106 is now caught (by ``reset_cache``), so that 19 of its 20
control mutants are caught. The function checks of both levels on commit
90dc719 gave the same. Lines and branches count every module
once. The partition's figures are those of ``u_channel0`` in the top-level
bench.

.. list-table::
   :header-rows: 1
   :widths: 30 28 28 14

   * - item
     - ``wbs_top``
     - ``wbs_channel``
     - bar
   * - lines
     - 951 of 951 (100%), 958 of 958 in run r26
     - 409 of 409 (100%)
     - 90%
   * - branches
     - 322 of 323 (99.7%), 326 of 327 in run r26
     - 146 of 146 (100%)
     - 90%
   * - mutants, all logic
     - 28 of 30 caught
     - 29 of 30 caught, 1 set aside
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught, 1 proved equivalent, 2 set aside
     - 18 of 20 caught, 19 of 20 in run r27
     - 14 of 20

The one uncovered branch is a status read that finds the previous snapshot
still crossing (``wbs_regfile``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - surviving mutant
     - reason
   * - ``wbs_regfile``: constant bit of ``read_data`` on a write (top,
       survivor 11)
     - It changes ``apb_prdata`` during a write to a configuration register,
       which the Interface specification leaves free.
   * - ``wbs_scheduler``: pending hold timer not cleared by a reset or a
       FIFO clear (top, survivor 26, in ``u_channel1``)
     - A hold started before a clear ends at most 16 cycles after the last
       departure, which comes while the crossing still runs, and the
       scheduler issues nothing until the handshake after the reset has run,
       so the stale end meets no pending flag. ``make hold-margin`` on
       commit d657937 counted 428 stale ends over the twelve runs. The
       nearest came 3 cycles before the next issue and 4 cycles before the
       next issue to its own bank, and none met a pending flag (402, 4 and
       4 cycles in Verilator with the same probe). The departure tries that
       end ``reset_cache`` and ``reset_channel`` brought the margin to its
       own bank from 6 to 4 cycles and from 24 to 6 cycles in Verilator. The
       3 cycles to an issue to another bank came in ``random`` with seed 3,
       whose draws differ between the simulators. No legal input
       shortens the handshake, so no test of the specified behaviour kills
       this mutant. A copy of the RTL with this fault, with DONE left three
       cycles after it is entered, and with CLEARED left after one cycle,
       fails ``reset_channel`` in both simulators (``line ... starts 5.000
       ns after the last line to it``), where the stale end came 2 cycles
       after the issue to its bank.
   * - ``wbs_rate_ctrl``: ``take_valid`` stuck at 1 (top, survivor 109,
       numbered 110 in run r26)
     - The first visit after a cache reset writes channel 0 one cycle early
       with a gain of 0, which only clamps the reset rate again. The value
       can differ only when a configuration push lands at the release, and
       then for one cycle, which the 8-cycle bound of the rate allows.
   * - ``wbs_desc_table``: allocation of entry 23 taken as made in every
       cycle in which it is the lowest free entry (age bit against entry 9,
       partition, survivor 28, numbered 27 at 34 descriptors)
     - Entry 23 is the lowest free entry while it is valid only in the cycle
       after its allocation, where the bit is already set, because requests
       come at most every second cycle. In every other such cycle entry 23
       is free and never eligible, so no order that uses the bit is read,
       and its next allocation sets the bit as the RTL does. The change
       cannot be seen at the ports. The check's proof did not end within its
       time.
   * - ``wbs_desc_table``: request inverted in the address load of entry 33,
       at 34 descriptors
     - Now caught by ``credits``, in its tries with a full channel. The
       lowest free entry is a register, so it still names entry 33 in the
       cycle after that entry is allocated. No request can come in that
       cycle, and the inverted load takes the right address one cycle late.
       The address stays wrong only when another entry is freed at the
       allocation edge, which moves the lowest free entry away. Entry 33 then
       keeps the address of the request before, and its line leaves under
       that address (``line ... carries data of no accepted copy``, preceded
       by a same-bank failure when both lines leave back to back). A copy of
       the RTL with this fault fails ``credits`` in both simulators, on every
       channel at the offset of 5 cycles. Without the new tries it passes
       every run in Verilator, and fails ``random`` with seeds 2 and 3 only
       in the four-state simulator, where the random draws fall in another
       order. The figures above were not run again with this test.
   * - ``wbs_fifo_reset``: ``hack`` seen high taken as low in the choice
       of DONE's next state, while the cycle count still restarts on it
       (partition, survivor 93)
     - DONE counts the cycles in which ``hack`` is seen at 0 and restarts
       the count while it is seen at 1, and the fault changes only the
       state. It leaves DONE when the count reaches 2 even if ``hack`` is
       seen at 1 again in that cycle, where the RTL restarts. In DONE
       ``creq`` is 0, so ``hack`` cannot rise once it has fallen, and a
       ``hack`` dropped by a channel reset is seen in the same cycle as the
       channel's reset state, which takes the cache side to REQ first,
       because both synchronizers have the same depth. The state therefore
       never differs in RTL simulation, and no test of the specified
       behaviour kills this mutant. The check's proof did not end within
       its time.

Three earlier survivors were answered with tests: the scan clock
multiplexer (scan mode with ``scan_clk`` held, in ``apb_regs``), a data bit
of the lookup snapshot, which the bench had held at 0 because the low word of
every beat carried a small serial number (the serial number is now
multiplied by an odd constant and inverted in beat 1), and the partition's
survivor 106 (``wbs_fifo_reset``, CLEARED left after one cycle instead of
four, so that ``creq`` falls three cycles sooner), which the handshake check
of latency reports in ``reset_cache`` now catches.

Survivor 109 of the top's control draws in the whole sign-off of run r12
(``take_valid`` of the rate controller stuck at 1) is the rate controller's
row of the table above. It writes channel 0's clamped rate one cycle earlier
after a cache reset, which the Interface specification's 8-cycle bound on a
new rate allows, so no test of the specified behaviour can tell it apart.
No test kills it, and it stays a listed miss. It is not equivalent at the
ports, since a configuration push that lands at the release shows the new
floor one cycle earlier on ``rate_flush``.

Not covered
-----------

* Scan shift, netlists and timing. The bench runs on netlists under the
  sign-off command, and scan has its own simulation.
* ``DESCRIPTORS`` other than the value in ``wbs_pkg``. The bench reads the
  package, so it runs at any size, but only one size is run.
* The exact cycle in which a merge meets an issue is reached by sweeping the
  release of the bank, not by observing it, because the bench cannot look
  inside the block.
* The token count itself. The pace rule bounds the flush lines from above
  with a burst of 12 lines, and the flush share is measured at one rate, so a
  count that is off by a line or two, or a cap other than two lines, is not
  seen.
* Resets of two domains at the same time. The channel resets of
  ``reset_channel`` start only after the cache reset has ended.
* The handshake tests of ``reset_cache`` and ``reset_channel`` have not been
  seen to fail. Five faults put into a copy of the handshake (no
  three-cycle wait in DONE, DONE or CLEARED blind to the channel reset
  state, no read hold after a channel reset, a stale acknowledge taken in
  reset) all passed every run, because the cache side stays in REQ for
  the whole of a cache reset of at least four cycles and returns from RUN
  to REQ on the channel reset state, which masks each of them.
* Latency reports closer than 16 ``ch_clk`` cycles, which may be dropped, and
  controller reads that make a bank busy without a line.
* Latency reports around a channel reset. The cache side takes a report only
  while the crossing runs, so a report that reaches it during a channel
  reset, or before the handshake after that reset has ended, is dropped.
  The Interface specification, section Resets, first named only the cache
  reset as losing reports. This was found by reading the status crossing
  against the specification, after the bench had passed, and the
  ``ch_rst_nK`` row now says so too. No run of the bench list sends a
  report in that window. The sweep under Measurements does, and measures
  the window without checking it.
* Latency reports during a register reset are sent only in ``reset_apb``,
  one per try, at the twelfth edge of the reset. The model applies the push
  after a register reset at the release, while the register file pushes a
  few ``apb_clk`` cycles later, so a report in that gap would be judged
  against the wrong copies. No run sends one there.
* The cut of a write in a wait state needs the back-to-back write to wait at
  least one cycle. A register file that completed it at once would fail
  that try with ``completed before the reset``, a false failure.
* Across a cache reset the same-bank check asks only for the pending hold
  of 16 cycles, looser than the 22 or so that the reset's handshake leaves.
  The 20 cycles after a cache reset within which the model lets a line
  held before it leave are the bench's own bound, and the latest seen is
  edge 7.
* The report sweep tries one clock phase per edge and is not run by the
  sign-off. The wait-state figure of status reads leaves out reads that
  overlap a cache reset.
* Counter wrap-around and ``apb_pprot``, which is driven at random but has no
  effect to check.

Own checks
----------

These scripts cover the targets that the sign-off command does not
measure. Each one fails on a damaged copy of its input, and the table gives
the damage and the message that made it fail. A script that cannot read an
input, meets a line it cannot parse or is stopped by its time limit exits
with an error, which the Makefile treats as a failure.

Every damage is kept in ``tests/cases/`` as a case named in the table, either
a patch of a committed file or a short script that damages a copy of a build
result, and ``make check-cases`` runs them all on the current build. A case
counts only when its check exits with status 1 and prints the expected line.
A pass, a time-out, a crash, a missing input or a damage that cannot be made
fails the case. Continuous integration runs the floorplan check's case on
the partition that its own flow placed, and the equivalence case on its
placed netlist. The messages in the table are those of ``make check-cases``
on the build of run r26, where all 14 cases failed as expected. The reset
check's case was taken again as a patch of the mended link before that run's
cases ended, and the 13 older cases had failed as expected on the builds of
runs r20 and r24 as well.

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - script
     - measures
     - bad input (case)
     - message
   * - ``scripts/clock_report.tcl``
     - skew, insertion delay and sink slew per domain in the partition
     - routed partition with a constraint file whose ``ch_clk`` clock is
       renamed (``clock_report_renamed_ch_clk``)
     - ``MISS ch_clk is no clock of the constraints``
   * - ``scripts/clock_report_top.tcl``
     - ``cache_clk`` skew and insertion from the top pin, across both levels
     - routed top with the first trunk repeater after the clock mux
       (``cache_clk_trunk0``) made a BUFx2 (``clock_report_top_weak_trunk_root``)
     - ``MISS cache_clk insertion 606.1 ps over the limit of 595.0``
   * - ``scripts/hold_share.tcl``
     - hold buffers and delay cells over cell area, per corner
     - routed partition with one buffer named as the hold repair names its
       own but missing from the record (``hold_share_unrecorded_buffer``),
       and a copy with 6,000 delay cells added (``hold_share_delay_cells``)
     - ``hold99999 is not in .../final.cells`` and
       ``hold_share: 3 corners over the limit`` (12.33%)
   * - ``scripts/slvt_share.tcl``
     - SLVT cells over all cells of a level
     - routed partition with every second cell that is not marked
       dont_touch made SLVT (``slvt_every_second``)
     - ``slvt_share: wbs_channel, 1 misses`` (49.3% against 28.0%)
   * - ``scripts/floorplan_report.tcl``
     - utilization and the width of every plain channel
     - the top with ``u_channel2`` moved 2.16 um east
       (``floorplan_channel2_east``)
     - ``MISS plain channel 14.040 um between u_channel1 and u_channel2,
       over 12.0``
   * - ``scripts/flat_timing.tcl``
     - setup and hold of both levels linked flat, per mode and path group
     - the top's SS parasitics without the 626 nets of the scan enable tree
       (``flat_timing_scan_enable_unextracted``), and with the top's
       ``ch0_credit`` wire at ten thousand times its resistance
       (``flat_timing_channel_input_slow``)
     - ``flat: 626 loaded drivers in func without parasitics`` and
       ``func_SS ch_clk0 -526.6`` (setup)
   * - ``scripts/check_floorplan.tcl``
     - settings, keep-out, utilization, pin sides and layers, scan flops
     - partition floorplan with ``ch_valid`` moved to the north edge
       (``check_floorplan_ch_valid_north``)
     - ``MISS port ch_valid is on the north edge, not south``
   * - scan shift of the partition
     - every chain shifts a random stream from ``scan_in`` to ``scan_out``
     - routed partition netlist with ``scan_in[6]`` tied to 0
       (``scan_shift_channel_scan_in_tied``)
     - ``chain 6 cycle 520: scan_out 1, expected 0`` and ``BENCH FAIL``
   * - scan shift of the top
     - the same through the 16 chains of the routed top and its partitions
     - chain record with chain 0 one flop short, its last top flop ahead of
       the lockup latch taken out and its count 885 made 884
       (``scan_shift_top_chain_short``)
     - ``chain 0 cycle 2948: scan_out 1, expected 0``, ``39 errors`` and
       ``BENCH FAIL`` (3.5 minutes at 4 threads)
   * - ``tb/wbs_reset_xcheck_tb.sv`` (``make xcheck``)
     - no control output of the top unknown once the resets have acted
     - RTL with the reset taken off the ``ch_first`` register of the link,
       which keeps its next-state logic (``xcheck_ch_first_no_reset``)
     - ``BENCH FAIL unknown control output at 71.304 ns: ready 000 rsp 000
       ch_valid 0000 ch_first xxxx pready 0 pslverr 0 scan_out 0000`` and
       ``BENCH FAIL 457 cycles with an unknown control output``
   * - equivalence of the placed partition (``make equivalence-channel``)
     - the placed netlist of continuous integration against the RTL
     - placed netlist with the inverter that drives ``ch_addr[5]`` made a
       buffer (``equivalence_channel_output_inverter``)
     - a difference at ``ch_addr[5]`` (the verdict line is quoted in
       ``tools/README.rst``)

The reset check sees only unknown values. A second copy, with the reset
taken off ``lkp_ready`` alone, passes it, because that register loads
``!accept`` in reset and reads 1 there, not X. The bench catches that fault
instead (case ``bench_reset_cache_lkp_ready_no_reset``, run ``reset_cache``:
``BENCH FAIL ready 001 during cache reset``), so a register without reset
that reaches a known but wrong value in reset is left to the bench.

Before the cases were kept, the top clock report was seen to fail only on
the top after hold repair with placement estimates, which missed on its own
(``MISS cache_clk insertion 684.6 ps over the limit of 595.0``), and flat
timing on the top with parasitics estimated under the functional
constraints (``flat: 706 loaded drivers in func without parasitics``).

Three faults were found in the scripts and mended. ``hold_share.tcl``
trusted the record alone, so a hold buffer that the record missed was not
counted. It now stops on any cell named as the hold repair names its own that
the record lacks, and counts every delay cell of the layout. ``flat_design.tcl``
read the shift constraints before that mode had a scene, so the port budgets
could not find the mean clock arrival and fell back to an ideal clock. This
gave a shift hold slack of -539 ps at SS that was not real. The scenes are now
defined first, then the parasitics and the constraints are read, and a
constraint that names nothing is an error. It also stops when a loaded net
has no parasitics. ``flat_timing.tcl`` reported clock groups only, so every
path bounded by ``set_max_delay`` was left out. It now reports every path
group and fails on a clock without a timed path.

``flat_design.tcl`` later held every clock pin of the partitions at 0 while
the constraints were read, to keep the intake budgets on the top's own
registers, so each ``ch_clkK`` mean took in only the top's two reset
synchronizer stages of the channel and the channel budgets were counted
from there. Only the ``cache_clk`` pins are held now, and each ``ch_clkK``
mean takes in the channel's port registers in the partition.

Flat timing was run at SS, TT and FF on the top after hold repair (there is
no routed top yet), with placement estimates for the top and the routed
partition's own parasitics. The results below are not sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - worst functional setup (ps)
     - worst functional hold (ps)
     - worst shift hold (ps)
   * - SS
     - -231.8 (max_delay group)
     - 26.4
     - -72.1
   * - TT
     - -26.5 (max_delay group)
     - 14.9
     - -50.8
   * - FF
     - 84.3 (max_delay group)
     - 9.6
     - -43.9

The failing max_delay paths are the scan links from ``scan_in`` into the
``ch_clk`` segments of the partitions, which are already listed as open.

On the routed top of run r09 every own check ran (``make checks-top``). The
scan shift simulation passed all 16 chains, longest 2,996 flops, with no
error. The clock report at TT and FF, the floorplan and SLVT reports and the
hold-buffer share passed; flat timing and the clock report at SS missed, and
their figures stand in ``signoff/pending``. On the routed top of run r15,
from a clean checkout, every own check passed, flat timing at every corner
in both modes and the clock report at SS among them (``cache_clk`` at
579.5 ps to the latest sink, 83.3 ps of skew through the hierarchy). On the
routed top of run r20, at 32 descriptors and from a clean checkout, every
own check passed again (550.5 ps and 82.4 ps), and so it did on the 6 to 1
strip of run r24 (561.0 ps and 54.7 ps), where the clock report notes the
partition pins at 359.1 to 369.1 ps, over the plan's 330 ps, and of run r26
(553.9 ps and 52.2 ps, partition pins at 345.9 to 353.4 ps).

The scan shift testbench of the top reads only the flop count in each
chain's header line, not the element lines, and compares the last
(longest chain - chain length + 64) bits of each chain (68 on chain 0). A
record with two neighbouring flops swapped, or one element line dropped with
the count kept, would therefore pass. This weakness was found by reading the
testbench and has not been run.

Flat timing times the library's conditional checks and leaves out the
unconditioned default arcs. A scan flop's D checks apply only while its SE
pin is 0, so in shift mode, where ``scan_en`` holds every SE pin at 1, the D
pin is not timed and the SI pin is. With the default arcs, which time every D
pin in shift mode as well, the routed top of run r12 missed shift hold by
48.3, 31.0 and 53.3 ps at SS, TT and FF, on D pins of the partitions' own
crossings (1,321 ends at FF) and on three intake inputs. Under the conditions
the same layout met shift hold by 36.8, 20.3 and 9.6 ps. The crossings'
D pins miss with the default arcs because in shift mode the two clocks of a
partition reach it along separate branches from the west end, the
``cache_clk`` trunk and the ``scan_clk`` branch of a ``ch_clk`` mux. At FF
the worst end of ``u_channel0`` was clocked 101 ps after its launching
register, about 37 ps of it from the early and late derates on the 700 ps of
path that the branches do not share. Capture with ``scan_en`` low is not a
mode of the specification, and no run has timed it.

The port budgets in the flat run count from the same register as at the
top's sign-off. ``flat_design.tcl`` holds the partitions' clock pins at 0
while it reads the constraints, so that the mean clock arrival, which chooses
the reference register, is taken over the top's own registers, as the top's
sign-off takes it with each partition as a macro. Before, the mean took in
the partitions' registers as well, which are reached some 50 ps earlier at
FF, and an intake input of the routed top read 4.3 ps of functional hold
miss at FF (run r13) that the top's sign-off, counting from its own
registers, met. With the same reference the flat run met functional hold by
12.1 ps at FF.
