Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Findings R1 to R9 come
from that review, and S1 to S6 from a second reading of the plan. Every
finding below held for the plan and is fixed in the design as given in the
Design specification and the Interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lookup issued after a line's beat 1 was accepted but before its
       commit answers miss, and with no intake credit the line sits in the
       skid buffer where every lookup misses it. The cache then reads stale
       data from DRAM.
     - high
     - The top compares each lookup with the lines it holds (skid buffers,
       and staging until commit) and answers from a snapshot. A match at the
       top wins.
     - testbench, run lookup_races
   * - R2
     - A descriptor freed at its last SRAM read leaves the line invisible
       while it waits in the crossing FIFO, indefinitely if no link credit
       comes.
     - high
     - The descriptor, slot and credit are freed only when the sent pointer
       shows beat 1 has left the link. A newer copy shadows the issued one,
       so at most one descriptor matches.
     - testbench, run lookup_races
   * - R3
     - A merge searched before an issue of the same descriptor is written
       into the slot after the drain has read it and the slot was freed, and
       the merged line is lost. A lookup between the drain's two reads returns
       a torn line.
     - high
     - A merge sets the merging flag at its decision, and the flag keeps the
       descriptor from issue until the merged line is written. Issue wins a
       tie in the same cycle.
     - testbench, run merge_issue, and the pipeline model of the Protocol
       model document
   * - R4
     - An 8-beat crossing FIFO covers only four lines of a loop of 9.3 to
       11.7 ns and carries about 476 lines per 1000 ``ch_clk`` cycles (428 at
       the worst phase) instead of 500.
     - high
     - The depth is derived from the loop. Six lines of room are needed, and
       the FIFO has 16 beats.
     - testbench, run workload (``link_lines_per_kcycle`` at least 495)
   * - R5
     - The bank idle report reflects an issue about 16 cycles late, so the
       scheduler issues to the same bank again ahead of an older line for an
       idle bank.
     - medium
     - A pending flag per bank, set at issue, holds the bank until its line
       has left and the controller has had time to report.
     - testbench, runs merge_issue and bank_pending
   * - R6
     - A cache reset alone clears the write pointer while the read pointer
       is far ahead, so the link sees stale beats and resends old lines over
       newer data in DRAM. A channel reset alone does the same the other way.
     - high
     - Neither pointer is reset by its own domain. Each side freezes and the
       FIFO is cleared in a request and acknowledge handshake, and released
       only when both sides are out of reset. The link's line register is
       emptied by the channel reset, and by the FIFO clear unless its line
       has started.
     - testbench, runs reset_cache, reset_channel and reset_apb, and the
       message model of the Protocol model document
   * - R7
     - With the ``ch_clk`` scan muxes at the west end, ``ch_clk3`` would
       travel about 1,040 um (about 475 ps at SS) before reaching its
       partition.
     - medium
     - Each ``ch_clk`` mux stands in the south band beside its own pin, and
       ``scan_clk`` is routed to it.
     - placed top: the floorplan script fixes each mux beside its pin (run
       r09); ``cache_clk`` insertion by sink group at the tree stage and
       through the hierarchy after routing (run r09); the top's ``ch_clk``
       insertion is not yet reported
   * - R8
     - An 18 um north band has about 792 east-west tracks on M2, M4 and M6
       against about 960 nets at the cut above ``u_channel1``, which would
       show only at top routing, after the partitions are hardened.
     - high
     - The band height comes from a track count (22 um for the nets, 26 um
       with the clock trunk), and the outline became about 530 by 88 um.
     - top global route with no overflow (runs r08 and r09), congestion map
       of the placed top in ``runs/``; detailed routing needed a 41.9 um band
       (run r09), which the 6.06 to 1 strip keeps with no overflow (runs r24 and r26)
   * - R9
     - The ``cache_clk`` insertion split left 35 ps of margin, and at the
       platform's default clock-wire estimate the top alone would take about
       430 ps. A second claim, that the 500 ps output budgets fail, does not
       hold, because port budgets count from the mean clock arrival at the
       port registers.
     - medium
     - 200 ps target inside a partition, at most 330 ps in the top trunk and
       tree, ``BUFx12`` trunk on M6 with a double-width rule and clock wires
       estimated on that layer, port registers of each interface within 5% of
       the period of their mean.
     - partition clock-tree run; top clock-tree run with insertion to every
       sink (runs r08 and r09), 650.8 ps at SS after routing in run r09,
       over the limit; 579.5 ps at SS on the routed top of run r15, with
       every top clock cell in SLVT, 550.5 ps on the 5.02 to 1 strip of
       run r20, and 561.0 and 553.9 ps on the 6.06 to 1 strip of runs r24
       and r26, within the limit
   * - S1
     - A flush copy of a line waits for credit while a newer demand copy of
       the same line is accepted, and demand priority sends the newer copy
       first. The older copy then merges over it and the newer data are lost.
     - high
     - Lines of one address on the two ports are granted in the order their
       beat 1 was accepted, and flush first when accepted at the same edge.
     - testbench, run merge_issue
   * - S2
     - A newer copy marks the issued copy shadowed at its allocation, and if
       the cache pauses before its beat 1 a lookup finds neither copy and
       answers miss.
     - high
     - The issued copy becomes shadowed at the newer copy's commit.
     - testbench, run lookup_races
   * - S3
     - Two lines of one address arriving back to back both allocate, or a
       channel reset makes a shadowed copy unissued again, so one address has
       two unissued descriptors and a lookup or issue picks the wrong one.
     - high
     - The intake holds a line while staging holds an earlier line of its
       address, a commit supersedes every other copy, and a channel reset
       frees shadowed copies instead of reissuing them.
     - testbench, runs merge_issue and reset_channel
   * - S4
     - A channel reset asserted asynchronously into running ``cache_clk``
       logic can free a descriptor without returning its credit, or return
       it twice, and zero-delay simulation does not show it.
     - high
     - Each side sees the other's reset through a two-flop synchronizer, so
       assertion is synchronous. Pointers freeze first and are cleared only
       inside the handshake.
     - testbench, run reset_channel, and the clock-domain crossing check of
       sign-off
   * - S5
     - Flush lines throttled to the rate floor fill every descriptor of a
       channel, and demand write-backs then enter only as fast as flush lines
       leave, which also stalls the demand port for the other channels.
     - medium
     - Flush lines may hold at most ``FLUSH_CAP`` descriptors of a channel,
       and ``DEMAND_RESERVE`` (12, from the descriptor loop at link speed)
       stay for demand write-backs. The first testbench run showed the cap
       alone too weak: flush lines still took every issue slot with no
       eligible demand line and held the crossing FIFO, so demand lines left
       at half the link's rate. The flush rate is now a token count that
       limits flush lines to ``RATE`` per 256 cycles whatever demand does.
     - testbench, run credits
   * - S6
     - The pending flag has no defined clearing event. Waiting for busy then
       idle hangs a bank whose controller stays idle, and a fixed time from
       issue lets a second write out while the first still waits for credit.
     - high
     - The controller must drop bank idle within 8 ``ch_clk`` cycles of a
       line's last beat, and pending clears ``PENDING_HOLD`` cycles after the
       cache side sees the line leave, and at a FIFO clear.
     - testbench, run bank_pending

Findings from the first runs
----------------------------

These came from the testbench, synthesis and the first placement, after the
plan was fixed, and changed it in the same way as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The bank fold over all 40 address bits has the same parity as
       ``channel[0] ^ channel[1]``, so each channel sends its lines to only 16
       of the 32 banks and loses half of its bank parallelism.
     - medium
     - The bank fold takes bits 2 to 39 only, which is independent of the
       channel.
     - testbench, run workload (banks used per channel)
   * - F2
     - Writing a line's data from the head of the staging tears a line when
       two lines of one channel are granted two cycles apart, because the
       second line writes before the top sees the first one's commit. Found
       by the protocol model and by the top's own checks.
     - high
     - A write-data register beside the macros, loaded at T2 and T3 by the
       top's own count.
     - protocol model (messages), testbench, run merge_issue
   * - F3
     - The first placement of the top needed a north band of 49.7 um: about
       2,000 nets crossed the strip above ``u_channel1`` (whole 552-bit lines
       from each skid buffer to every buffer, and the lookup's gather of every
       staging line), against the plan's 960. The half-cycle write data and
       the lookup's single data register also missed ``cache_clk`` by up to
       910 ps.
     - high
     - Lines move to the staging one beat per cycle, staging lines are
       compared and captured for lookup beside their buffer, and each buffer
       pair has its own lookup data register.
     - top placement, run r03
   * - F4
     - Two staging lines per channel hold a line for five cycles, so a channel
       takes a line only every three cycles and the intake falls short of one
       line per cycle (977 per 1000).
     - medium
     - Three staging lines per channel.
     - testbench, run workload

Review of the changes
---------------------

The changes F1 to F4 and the flush token count were reviewed in the same way
as the plan, by a reviewer who had no part in them and got the requirements,
the plan and the changed specification only.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At the reset flush rate, with the flush port sending to two channels,
       those channels fill their ``FLUSH_CAP`` descriptors and the flush port
       then runs at the sum of their rates, so the intake falls to about 750
       lines per 1000 cycles, and one throttled channel slows the flush
       lines of every other channel.
     - high
     - None in the design: a rate limit must back up its port. The
       specification states that the intake figure holds while every
       channel's flush rate covers its flush lines, and the workload run
       sets the rates so.
     - testbench, runs workload and credits
   * - C2
     - A rate of 0 (``FLOOR`` = ``CEIL`` = 0) leaves flush lines without
       tokens for good; a flush line at the head of the skid buffer then
       stops the flush port, and a demand copy of its address stops the
       demand port behind it.
     - high
     - The token count gains at least one 256th of a line per cycle, so a
       rate of 0 counts as 1 and every flush line leaves in bounded time.
     - testbench, run credits
   * - C3
     - The bank fold over bits 2 to 39, each bit once, still ties the bank's
       parity to ``channel[0] ^ channel[1] ^ addr[0] ^ addr[1]``, so a stream
       with a stride of four lines reaches only 16 banks per channel.
     - medium
     - Bits of each five-bit field are rotated by the field number, and odd
       fields feed two bank bits; channel and bank are then independent over
       every window of eight or more address bits.
     - testbench, run workload (strided stream)
   * - C4
     - At a rate above the link (``8'h72``) a flush line with a token always
       goes first, so a flush stream to one channel starves its demand lines
       and then, through the reserve, the demand port.
     - medium
     - Flush and demand alternate while both are eligible and flush holds a
       token.
     - testbench, run credits
   * - C5
     - The ``cache_clk`` insertion split was not recomputed for the 604.6 um
       strip: about 374 ps in the top's trunk and tree against 330, and 21 ps
       of margin left against 595 ps.
     - medium
     - Every clock cell of the top is SLVT, and the macros' read clocks
       hang ahead of the register trees' delay buffers. The partition pins
       are reached at 346.0 to 358.3 ps, over the plan's 330 ps, and the
       latest sink at 579.5 ps, within 595 ps (run r15). On the 596.8 um
       strip of 32 descriptors the pins are reached at 323.1 to 329.5 ps
       and the latest sink at 550.5 ps (run r20). On the 673.7 um strip,
       with a repeater halfway along each arm of the H, the pins are
       reached at 359.1 to 369.1 ps, over the plan's 330 ps, and the latest
       sink at 561.0 ps (run r24), and at 345.9 to 353.4 ps and 553.9 ps
       (run r26); the budget stands in
       ``signoff/pending``.
     - top clock report on the routed tops of runs r15, r20, r24 and r26
   * - C6
     - A buffer pair's 51 um region cannot hold its staging, write-data and
       lookup registers (about 2,450 um2 against 1,260 um2 beside the macros).
     - medium
     - The top's placement sizes the pair regions from that area; see the
       run records.
     - top placement
   * - C7
     - The floorplan and clock figures of the documents still gave the first
       estimates (530 by 88 um, 100 um partitions, 960 nets).
     - medium
     - The Specification's Floorplan section and the integration notes give
       the figures of the placed runs.
     - documents
   * - C8
     - The rate is clamped only when a report arrives, so a new floor on a
       channel without reports never takes effect.
     - low
     - The rate is clamped at every visit of the datapath.
     - testbench, run apb_regs
   * - C9
     - The specification gave the CLEARED dwell as at least 3 cycles, left
       out the DONE wait, and did not say that departures are ignored until
       RUN, where the pointer's clear would read as lines sent.
     - low
     - The Specification's reset handshake table gives the 4-cycle dwell, the
       3-cycle wait, and that no departure is counted from REQ until RUN.
     - protocol model (messages), testbench, run reset_channel

The review also checked the following and found them sound: the lookup
stage table (about 0.84 ns of slack to the E4 data register at SS), intake
at one line per cycle, merges against lookups with consecutive writes, hold at
the SRAM write port on the inverted clock, hold on the drain bus from the
macro's clock to output, the lockup latches, the single release edge of the
cache reset, partition area at 58%, pins per edge, the ``ch_`` output timing,
the APB budgets, the hold-buffer share of scan (about 3% per partition and 5%
at the top), and static drop from the macros.
