Interface specification
=======================

Reedling-WBS is seen by the cache through two intake ports and a lookup port,
by four DDR5 channel controllers through one credit link each, and by the
control fabric through an APB4 port. This document gives what is seen at the
ports and registers of the block (``wbs_top``) and of its partition
(``wbs_channel``, placed as ``u_channel0`` to ``u_channel3``), fully enough to
verify either level from it. Every signal is sampled at the rising edge of its
own clock, and all resets are active low. A transfer on a valid/ready port
takes place at a rising edge at which both signals are 1.

Parameters
----------

The parameters stand in the package ``wbs_pkg`` and are read by both levels.
The partition is placed with no parameter override.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - name
     - value
     - meaning
   * - ``DESCRIPTORS``
     - 32
     - descriptors per channel (accepted range 24 to 48)
   * - ``BUF_AW``
     - 6
     - buffer address width, 7 above 32 descriptors
   * - ``DEMAND_RESERVE``
     - 12
     - descriptors of a channel that only demand write-backs may take
   * - ``FLUSH_CAP``
     - 20
     - descriptors that flush lines may hold in one channel
       (``DESCRIPTORS - DEMAND_RESERVE``)
   * - ``FIFO_BEATS``
     - 16
     - depth of each crossing FIFO in beats (8 lines)
   * - ``PENDING_HOLD``
     - 16
     - ``cache_clk`` cycles that a bank stays pending after its line has left
   * - ``LINK_CREDIT_MAX``
     - 32
     - link credits that a controller may have outstanding
   * - ``SCAN_CHAINS``
     - 16
     - scan chains at both levels
   * - ``ADDR_W``, ``BEAT_W``
     - 40, 256
     - line address and beat widths

Block ports
-----------

``K`` is the channel number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 32 7 8 13 40

   * - port
     - dir
     - width
     - clock
     - function
   * - ``cache_clk``
     - in
     - 1
     -
     - cache clock, 900 MHz (1.111 ns)
   * - ``ch_clkK``
     - in
     - 1
     -
     - clock of channel K, 800 MHz (1.25 ns), asynchronous to every other clock
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used only when ``scan_mode`` is 1
   * - ``cache_rst_n``
     - in
     - 1
     - async
     - reset of the ``cache_clk`` domain
   * - ``ch_rst_nK``
     - in
     - 1
     - async
     - reset of the ``ch_clkK`` domain
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - reset of the ``apb_clk`` domain
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - shift mode select and scan enable, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - chain inputs and outputs (``scan_out`` is 0 in the RTL, because the
       chains are stitched in the layout)
   * - ``wbd_valid``, ``wbd_ready``
     - in, out
     - 1
     - ``cache_clk``
     - demand write-back intake handshake
   * - ``wbd_addr``
     - in
     - 40
     - ``cache_clk``
     - line address (64-byte line)
   * - ``wbd_data``
     - in
     - 256
     - ``cache_clk``
     - one beat of the line
   * - ``wbd_last``
     - in
     - 1
     - ``cache_clk``
     - 0 on beat 0, 1 on beat 1
   * - ``wbf_valid``, ``wbf_ready``, ``wbf_addr``, ``wbf_data``, ``wbf_last``
     - as ``wbd_``
     - as ``wbd_``
     - ``cache_clk``
     - flush victim intake, the same as the demand port
   * - ``lkp_valid``, ``lkp_ready``
     - in, out
     - 1
     - ``cache_clk``
     - lookup request handshake
   * - ``lkp_addr``
     - in
     - 40
     - ``cache_clk``
     - line address to look up
   * - ``lkp_rsp_valid``
     - out
     - 1
     - ``cache_clk``
     - answer cycle of a lookup
   * - ``lkp_rsp_hit``
     - out
     - 1
     - ``cache_clk``
     - 1 in the answer cycle of a hit
   * - ``lkp_rsp_data``
     - out
     - 256
     - ``cache_clk``
     - the beats of a hit, 0 in every other cycle
   * - ``lkp_rsp_last``
     - out
     - 1
     - ``cache_clk``
     - 1 with beat 1 of a hit, 0 otherwise
   * - ``chK_valid``
     - out
     - 1
     - ``ch_clkK``
     - a beat is on the link
   * - ``chK_first``
     - out
     - 1
     - ``ch_clkK``
     - 1 on beat 0, 0 on beat 1
   * - ``chK_class``
     - out
     - 1
     - ``ch_clkK``
     - 0 for a demand write-back, 1 for a flush victim
   * - ``chK_addr``, ``chK_data``
     - out
     - 40, 256
     - ``ch_clkK``
     - line address (on both beats) and beat data
   * - ``chK_credit``
     - in
     - 1
     - ``ch_clkK``
     - one line credit in each cycle in which it is 1
   * - ``chK_bank_idle``
     - in
     - 32
     - ``ch_clkK``
     - per-bank idle levels from the controller
   * - ``chK_rd_latency_valid``, ``chK_rd_latency``
     - in
     - 1, 16
     - ``ch_clkK``
     - read-latency report, valid for one cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - ``apb_clk``
     - write data, byte strobes, protection (ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``apb_clk``
     - read data, ready and error

Address hashes
--------------

Each line address is assigned to a channel and, within the channel, to one of
the 32 DDR5 banks by fixed XOR folds of the line address:

.. code-block:: text

   channel[1:0] = XOR over k = 0..19 of addr[2k+1:2k]
   bank:          for each address bit i from 2 to 39, with field k = (i - 2) / 5
                  and position p = (i - 2) mod 5 (integer division),
                  addr[i] is XORed into bank[(p + k) mod 5],
                  and, when k is odd, also into bank[(p + k + 1) mod 5]

A plain fold, in which every bit feeds one bank bit, would tie the parity of
the bank to the channel, so each channel would reach only 16 banks on the
strided streams that caches produce. With the rotation and the doubled odd
fields the seven channel and bank bits are independent over every window of
eight or more consecutive address bits starting at bit 0 to 32, so a stream
that varies only those bits still reaches all 32 banks of every channel. For
example, address ``40'h12_3456_789A`` goes to channel 1 and bank 7, and
``40'h80_0000_0000`` to channel 2 and bank 17. The functions
``channel_hash`` and ``bank_hash`` of ``wbs_pkg`` compute these folds.

Intake
------

A line is two beats on one port, beat 0 with ``last`` at 0 and then beat 1
with ``last`` at 1. Both beats carry the line address, and the address of beat 0
is the one used. A beat counts only when it transfers. ``valid`` may be 0 in
any cycle, including between the two beats of a line, and need not stay 1
until the transfer. Any other sequence of ``last`` is a protocol error, after
which the behaviour of the block is not specified. The block does not
interpret the data, and beat 0 leaves on the link as beat 0.

``wbd_ready`` and ``wbf_ready`` are driven by registers and do not depend on
``valid`` in the same cycle. Each port is backed by a skid buffer and
sustains one beat per cycle while its lines go to channels with room, so the
two ports together accept one line per cycle when their lines go to different
channels. The testbench measures this as ``intake_lines_per_kcycle`` (lines
accepted per 1000 ``cache_clk`` cycles with both ports busy on lines spread
over all four channels), and the goal is at least 990.

A line is *held at the top* from the edge that accepts its beat 1 until the
edge at which the top registers its ``in_commit`` from the partition.

Channel grant and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

A complete line at the head of a skid buffer moves to the write staging of
its channel when it is granted, one beat per cycle, beat 0 in the grant cycle
and beat 1 in the next. The staging holds three lines in arrival order. At the edge of the grant the top sends the request (``in_req_valid``,
address and class) to the partition of that channel. A line for channel ``c``
is granted only when all of the following hold:

* the staging of ``c`` has a free entry,
* no request was sent to ``c`` in the previous cycle,
* ``c`` has an intake credit (``credits_c`` above 0), and for a flush line
  also ``flush_used_c`` is below ``FLUSH_CAP``,
* the staging of ``c`` holds no line of the same address.

The last rule is the hold rule. A line waits while an earlier line of its
address has not yet committed, so the partition does not see two requests of
one address inside its request pipeline.

``credits_c`` starts at ``DESCRIPTORS`` and ``flush_used_c`` at 0 after a
cache reset. Each request takes one credit, and a flush request also one
unit of ``flush_used_c``. The partition returns them on ``in_rtn_demand`` and
``in_rtn_flush``. Flush lines therefore hold no more than ``FLUSH_CAP``
descriptors of a channel, and the rest are kept for demand write-backs, so a
throttled flush stream cannot block demand traffic. A port stalls on its
channel's credits and staging, on the hold rule, or while the other port holds
that channel.

When both ports have a line for the same channel in the same cycle and the
addresses are equal, the line whose beat 1 was accepted first goes first. If
both beats 1 were accepted at the same edge, the flush line goes first, so
the demand copy ends as the newest. For different addresses each channel
passes its priority to the other port at each tie, and the first tie after a
cache reset goes to the demand port.

Lookup
------

``lkp_ready`` is 1 while the port is idle and 0 in the cycle after an
accepted request, so the port accepts at most one request every two cycles.
It is 0 during a cache reset.

The answer has a fixed latency. Edges are counted from E0, the edge at which
``lkp_valid`` and ``lkp_ready`` are sampled as 1. The times in the table hold
whatever else is in flight, including intake, drain, merges and a reset of
the owning channel.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - edge
     - seen at the ports
     - inside the block
   * - E0
     - request accepted, ``lkp_addr`` sampled
     - top request register, then compare with the lines held at the top
   * - E1
     - ``lkp_ready`` is 0
     - partition address register (``lk_addr``), snapshot of a matching line
       at the top
   * - E2
     - ``lkp_ready`` is 1, a new request may be accepted
     - partition hit and slot register, read address of beat 0
   * - E3
     -
     - SRAM samples the beat 0 address, top hit register
   * - E4
     -
     - data register near the buffer (beat 0), SRAM samples the beat 1 address
   * - E5
     -
     - response register, data registers near the pins
   * - E6
     - ``lkp_rsp_valid`` = 1 and ``lkp_rsp_hit`` sampled
     - output register holds beat 0
   * - E7
     - on a hit, beat 0 on ``lkp_rsp_data`` with ``lkp_rsp_last`` = 0
     - output register holds beat 1
   * - E8
     - on a hit, beat 1 on ``lkp_rsp_data`` with ``lkp_rsp_last`` = 1
     -

``lkp_rsp_valid`` is 1 for exactly one cycle per request. ``lkp_rsp_hit`` is 0
outside that cycle. ``lkp_rsp_data`` and ``lkp_rsp_last`` are 0 in every cycle
that does not carry a beat of a hit. With requests at E0 and E2, the answer of
the second is sampled at E8 together with beat 1 of the first.

The answer is the newest copy of the line among the lines whose beat 1 was
accepted at or before E0, so a beat 1 accepted at the same edge as the lookup
counts. It is a miss when no such copy is held. Copies are searched in order
of newness:

1. the skid buffers, complete lines only (if both ports hold one, the later
   accepted, and at the same edge the demand line),
2. the write staging of the channel, until the top registers ``in_commit``,
3. the descriptors of the partition that are committed and not shadowed,
   issued ones included, until the cache side has seen their line leave the
   link. A lookup accepted three or more ``cache_clk`` cycles after the
   ``ch_clkK`` edge that samples the line's beat 1 no longer finds it.

A match at the top wins over a hit in the partition. At most one descriptor
matches. The data returned are one whole line of one copy.

Channel link
------------

The link sends a line as two beats in consecutive ``ch_clkK`` cycles with
``chK_valid`` at 1: beat 0 with ``chK_first`` at 1, then beat 1 with
``chK_first`` at 0. ``chK_addr`` and ``chK_class`` are the same on both beats.
The next line may start in the cycle after beat 1. When ``chK_valid`` is 0 the
other ``chK_`` outputs hold their last values, except that a channel reset
clears ``chK_first`` and ``chK_class``. A line is not split by a gap, and a
copy superseded before its issue is not sent.

A line starts only when the link holds a credit. The credit counter goes up
by one in each cycle in which ``chK_credit`` is 1 and down by one at each line
start, and it is 0 after a channel reset. A credit is for one whole line. The
controller must not have more than ``LINK_CREDIT_MAX`` credits outstanding
(credits given minus lines started). There is no fixed latency from a credit
to a line. With credits and queued lines the link sustains one line every two
``ch_clk`` cycles. The testbench measures this as ``link_lines_per_kcycle``
(lines per 1000 ``ch_clk`` cycles on a saturated channel), and the goal is at
least 495.

Controller contract
~~~~~~~~~~~~~~~~~~~

``chK_bank_idle[b]`` is a level, 1 while the controller can take a write to
bank ``b``. It is registered at the partition port and crosses into
``cache_clk`` through one synchronizer per bit. A controller that will show
bank ``b`` busy after receiving a line for it must drop ``chK_bank_idle[b]``
within 8 ``ch_clkK`` cycles and within 10 ns after beat 1 of that line. A
controller that keeps the bank idle is allowed, and the bank is then released
by the pending hold alone.

A read-latency report is a one-cycle pulse on ``chK_rd_latency_valid`` with
its value on ``chK_rd_latency``. It is carried into ``cache_clk`` by a
handshake. A report that arrives while the previous one is still crossing is
dropped, so the newest completed report wins. Reports at least 16 ``ch_clkK``
cycles apart are all delivered. A delivered report reaches ``LATENCY`` and
``RATE`` within 16 ``cache_clk`` cycles of the ``ch_clkK`` edge that samples
it. After a cache reset, reports wait until the push that follows the reset
has reached the working copies, and then arrive within 16 cycles of it.

Issue order
-----------

The order in which a channel's lines leave is set by its scheduler. A
descriptor is eligible when it is valid, committed, not issued, not merging
and not shadowed, and its bank is idle (as last synchronized) and not pending.
Issue also needs room in the crossing FIFO for a whole line, counting lines
issued but not yet written, and a free drain. At most one line is issued per
``cache_clk`` cycle.

Flush lines are paced by the channel's flush rate ``RATE`` (``rate_flush``),
which is a number of flush lines per 256 ``cache_clk`` cycles. A token count
with eight fraction bits (0 after a cache reset) gains that many 256ths of a
line every cycle, at least one (a rate of 0 counts as 1, so that flush lines
always make progress), and is capped at two lines:

.. code-block:: text

   tokens = min(tokens + max(rate_flush, 1), 512)   (every cycle, 10 bits)
   a flush line may issue only while tokens >= 256
   tokens = tokens - 256                            (at each flush issue)

The token count used at an issue is the count of that cycle after the rate is
added and the cap applied. A flush line without a token is never issued, even
on an otherwise idle link. When a flush line holds a token and a demand line
is eligible too, the two classes alternate, flush first: a flush issue that
went ahead of an eligible demand line is followed by a demand issue whenever
a demand line is still eligible. Flush lines thus keep their rate up to half
of the issue slots while demand write-backs wait, and demand lines are never
held back for longer than one flush issue. Demand lines take all the other
issue slots. Flush lines reach their rate only while they reach the partition
that fast. When both ports feed one saturated channel the intake alternates
them, which lets flush lines in at about half the link (about ``8'h38``).
Within the chosen class the oldest eligible descriptor (allocation order) is
issued. A merge keeps the class and age of the descriptor it merges into.

A low rate throttles the flush port as a whole, because its lines wait in one
skid buffer in arrival order: once a channel's flush lines fill its
``FLUSH_CAP`` descriptors, the flush port takes its next line only as fast as
that channel's tokens free a descriptor, and a demand line of the same address
waits behind it by the acceptance order. The intake's throughput figure (one
line per cycle with both ports on different channels) therefore holds while
every channel's flush rate covers the flush lines sent to it.

Issue sets the bank's pending flag, which keeps the bank out of issue. The
flag clears ``PENDING_HOLD`` ``cache_clk`` cycles after the cache side has
seen the line leave the link (the edge at which its descriptor is freed), and
at once when the crossing FIFO is cleared after a reset. The hold covers the
8 ``ch_clk`` cycles of the controller contract (10 ns) and the three cycles of
the bank idle synchronizer. A channel thus has at most one line in flight per
bank, across a cache reset as well.

Rate controller
---------------

One datapath visits the four channels in turn, one per ``cache_clk`` cycle.
When channel ``k`` has a new latency report ``L`` (the latest one replaces an
earlier one not yet used), its rate is updated in signed arithmetic wide
enough not to wrap:

.. code-block:: text

   err   = TARGET_k - L
   delta = (err * GAIN_k) >>> 6
   RATE_k = max(FLOOR_k, min(CEIL_k, RATE_k + delta))

The shift is arithmetic and rounds towards minus infinity (an ``err * GAIN``
of -1 gives a ``delta`` of -1). ``FLOOR_k`` wins when it is above ``CEIL_k``.
The new rate reaches ``rate_flush`` within 8 cycles after
``rate_latency_valid``. With the reset values (target 200, gain 16, rate 32)
a report of 100 gives a rate of 57. At every visit without a report the rate
is clamped again, ``RATE_k = max(FLOOR_k, min(CEIL_k, RATE_k))``, so a new
floor or ceiling takes effect within 8 cycles of reaching the cache side,
whether or not the controller sends reports.

Register map
------------

The registers of channel ``k`` (0 to 3) stand at ``0x20 * k`` plus the offset
below. ``apb_paddr[1:0]`` is ignored. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 12 38

   * - offset
     - name
     - access
     - bits
     - reset
     - function
   * - 0x00
     - ``TARGET``
     - RW
     - [15:0]
     - 0x00C8
     - read-latency target in controller units
   * - 0x04
     - ``GAIN``
     - RW
     - [7:0]
     - 0x10
     - rate gain (64 is unity)
   * - 0x08
     - ``FLOOR``
     - RW
     - [7:0]
     - 0x20
     - lowest flush rate
   * - 0x0C
     - ``CEIL``
     - RW
     - [7:0]
     - 0xC0
     - highest flush rate
   * - 0x10
     - ``RATE``
     - RO
     - [7:0]
     - 0x20
     - current flush rate
   * - 0x14
     - ``LATENCY``
     - RO
     - [15:0]
     - 0
     - last read-latency report
   * - 0x18
     - ``FLUSH_LINES``
     - RO
     - [31:0]
     - 0
     - flush lines sent, wraps
   * - 0x1C
     - ``DEMAND_LINES``
     - RO
     - [31:0]
     - 0
     - demand lines sent, wraps

The line counters count ``rate_sent_flush`` and ``rate_sent_demand``, one per
line freed after leaving the link.

``apb_pstrb`` selects the bytes written. ``apb_pprot`` is ignored. The rules
for each access are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - completion
   * - read of ``TARGET``, ``GAIN``, ``FLOOR``, ``CEIL``
     - no wait state, returns the value last written
   * - write of ``TARGET``, ``GAIN``, ``FLOOR``, ``CEIL``
     - no wait state, unless an earlier update or a push is still crossing
       into ``cache_clk``, in which case ``apb_pready`` stays 0 until it has
       arrived (at most two wait states with ``cache_clk`` running)
   * - read of ``RATE``, ``LATENCY``, ``FLUSH_LINES``, ``DEMAND_LINES``
     - ``apb_pready`` stays 0 until a snapshot taken in ``cache_clk``
       returns (three wait states with ``cache_clk`` running)
   * - write of a read-only register
     - no wait state, ``apb_pslverr`` = 1, no effect
   * - any access to offsets 0x080 to 0xFFF
     - no wait state, ``apb_pslverr`` = 1, ``apb_prdata`` = 0, no effect

The four configuration registers are held in ``apb_clk`` and have working
copies in ``cache_clk``. A write is decided in its setup cycle and takes
effect at the access edge that completes it (``apb_pready`` = 1), where it also
starts its push. The push is a toggle handshake that carries the registers of
all four channels to the working copies within a few ``cache_clk`` cycles. A
write abandoned by an APB reset before that edge, in its setup phase or in
its access phase, has no effect. After either the APB reset or the cache
reset ends, the register file owes one push, which waits while a write is
between its setup cycle and its completing edge.

Ordering
--------

The table lists every place where two requests meet on one address or one
resource, and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - meeting
     - outcome
   * - merge against issue of the same descriptor in one cycle
     - Issue wins. The request allocates a new descriptor, and at its commit
       the issued one becomes shadowed. Both copies leave on the link, the
       older first.
   * - lookup against a line held at the top
     - The copy at the top is returned, because it is newer than any copy in
       the partition.
   * - lookup against a commit
     - The line is found at either place. The partition commits at T4, and
       the top keeps the line until it registers ``in_commit`` at T5.
   * - lookup against a merge in flight
     - If beat 1 of the merging line was accepted at or before E0, the top
       holds it and returns it. Otherwise the old copy is returned whole,
       because the SRAM reads at E3 and E4 come before the merge writes.
   * - lookup against a line in the crossing FIFO or the link
     - Hit, until the cache side has seen the line leave the link. A
       shadowed copy is not returned.
   * - lookup against reuse of a freed slot
     - The freed line is returned whole. The first write of a new line into
       the slot comes at least half a cycle after the lookup's read of the
       same beat.
   * - lookup against drain on the SRAM read port
     - The lookup reads first and the drain resumes after its two reads.
       Hits back to back on one channel hold its drain until they stop. No
       data change, because an issued line's slot is never written.
   * - two intake ports, one channel, different addresses
     - The channel's priority passes to the other port at each tie (section
       Channel grant and credits). The order of different addresses is
       otherwise free.
   * - two intake ports, one channel, same address
     - Acceptance order of beat 1. At the same edge, flush first and demand
       second. The second waits under the hold rule until the first has
       committed.
   * - lines of the same address
     - They leave the link in arrival order, and an older copy does not
       leave after a newer one. A copy merged over before its issue does not
       leave.
   * - two lines to one bank
     - The second waits until the first has left and the pending hold has
       passed. Lines to other idle banks issue meanwhile, younger ones
       included.
   * - lines of different banks or channels
     - Free. Each link and each bank is ordered on its own.

Resets
------

Each domain has a reset input, asserted asynchronously and released by a
two-stage synchronizer in the domain's clock. ``scan_mode`` holds every reset
inactive. A reset must be held low for at least 4 cycles of its clock
with that clock running. At power-up the cache reset and the APB reset must
also be low together for at least 4 ``apb_clk`` cycles with ``apb_clk`` and
``cache_clk`` running, because the toggles of the register file's handshakes with
``cache_clk`` are set to a known state only while both are held. A reset of
one domain leaves the other domains running.

No port accepts a transfer while the logic behind it is in reset. During a
cache reset ``wbd_ready``, ``wbf_ready`` and ``lkp_ready`` are 0 from the fourth
``cache_clk`` edge after ``cache_rst_n`` falls (a line or lookup accepted at the
first three is dropped like every held line). During a reset of channel K
``chK_valid`` is 0 and ``chK_credit`` is ignored. During an APB reset
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0 after the first
``apb_clk`` edge of the reset.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - outcome
   * - ``cache_rst_n``
     - Every line held by the block is dropped, in the skid buffers, the
       staging, the descriptors and the crossing FIFOs. Lines in the crossing
       FIFOs may still leave in the first 20 ``cache_clk`` cycles of the
       reset. When the FIFO clear reaches the channel side, a line waiting in
       a link's line register is dropped as well, and a line whose beat 0 has
       already left is finished, with beat 1 in the next ``ch_clkK`` cycle.
       No line held before the reset leaves after a line accepted after it.
       ``credits_c`` returns to ``DESCRIPTORS``, ``flush_used_c`` and the
       flush token counts to 0, and ``RATE``, ``LATENCY`` and the line
       counters to their reset values. The working copies of the
       configuration return to their reset values and then take the APB
       values again by the push after the reset. A lookup in flight gets no
       answer. Latency reports sampled during the reset or in the first 32
       ``ch_clkK`` cycles after it ends may be lost. The credit counters of the
       links are kept.
   * - ``ch_rst_nK``
     - The link of channel K stops at the next ``ch_clkK`` edge. Its credit
       counter and port registers are cleared (the bank idle register to 0),
       its line register is emptied, and ``chK_valid``, ``chK_first`` and
       ``chK_class`` become 0, while ``chK_addr`` and ``chK_data`` keep their
       values. No line is lost. The descriptors survive, every line in the
       crossing FIFO or issued is issued again after the reset, and a shadowed
       copy is freed instead. A line that left before the reset but whose
       departure the cache side had not seen is sent a second time with the
       same data. A beat sampled at an edge at which ``ch_rst_nK`` is low is
       not taken, and its line is sent again whole. A line cut between its
       beats by the reset is sent again whole as well, and the controller must
       discard the cut beat. Latency reports sampled in the three ``ch_clkK``
       cycles before the reset, during it, or in the first 32 ``ch_clkK``
       cycles after it ends may be lost. Lookup and the other channels' links
       go on. A port whose next line is for channel K waits once K has no
       intake credit, and the lines behind it wait too.
   * - ``apb_rst_n``
     - The configuration registers return to their reset values. The toggles
       of the push keep their values through the reset while the cache side
       runs, so the reset starts no push of its own. The push owed after the
       reset carries the reset values to the working copies, and until then
       the rate controller keeps using the working copies as they were. An
       APB transfer in progress is abandoned. Traffic, ``RATE`` and the line
       counters are not affected.

During a cache reset a read of ``RATE``, ``LATENCY``, ``FLUSH_LINES`` or
``DEMAND_LINES`` completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0,
from the cycle in which the register file sees the reset through its
synchronizer until it sees the reset end. A snapshot read that was already
waiting may complete either way. A configuration write is not lost. During
a cache reset it waits or completes, and the push after the reset carries it.
Apart from those error completions, these reads and a configuration write
that has to wait complete only while ``cache_clk`` runs. A cache reset reaches
the register file only while ``cache_clk`` runs, because it passes through
``cache_clk`` registers.

After any reset that touches it, the crossing FIFO of a channel is cleared by
a handshake between its two sides. Each side freezes its pointer first and
clears it only once the other side has stopped, and the FIFO runs again only
when both sides are out of reset. Lines accepted meanwhile wait in the
descriptors. The handshake has no fixed length.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from edge 1, the first rising edge of the domain's clock
after the raw reset input rises. The release must not fall within the setup
window of that edge. The cache reset passes its synchronizer (two edges) and
then a register pipeline of the same depth ``P`` to every ``cache_clk``
register of the top and the partitions, so all of them leave reset at the
same edge. The ready registers load 1 at the first edge after that.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - first edge
     - what is accepted there
   * - ``cache_rst_n``
     - ``CACHE_READY_EDGE``
     - ``wbd_ready``, ``wbf_ready`` and ``lkp_ready`` are sampled as 1 and a
       transfer is accepted
   * - ``ch_rst_nK``
     - 3
     - ``chK_credit`` is counted (a credit sampled at edge 1 or 2 is
       ignored)
   * - ``apb_rst_n``
     - 3
     - a setup phase is sampled, and an access that needs no wait completes
       at edge 4

``CACHE_READY_EDGE`` = 2 + ``P`` + 2 = 6, with the pipeline depth ``P`` = 2
(one stage near the centre of the strip and one near each partition).

Partition ports
---------------

The top passes ``chK_`` straight to ``u_channelK.ch_`` through port buffers
only. Every other partition port is driven by a register and captured by a
register on the other side, except the SRAM pins.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 12 43

   * - port
     - dir
     - width
     - clock
     - function
   * - ``cache_clk``, ``ch_clk``
     - in
     - 1
     -
     - from the scan clock muxes of the top
   * - ``cache_rst_n``
     - in
     - 1
     - ``cache_clk``
     - synchronized and pipelined at the top, synchronous reset
   * - ``ch_rst_n``
     - in
     - 1
     - ``ch_clk``
     - synchronized at the top in the channel's clock, synchronous reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - chain segments, ``scan_out`` 0 in the RTL
   * - ``in_req_valid``
     - in
     - 1
     - ``cache_clk``
     - one request per line, at most one every two cycles
   * - ``in_req_addr``, ``in_req_class``
     - in
     - 40, 1
     - ``cache_clk``
     - line address and class of the request
   * - ``in_commit``
     - out
     - 1
     - ``cache_clk``
     - pulse, the oldest outstanding request is written and committed
   * - ``in_rtn_demand``, ``in_rtn_flush``
     - out
     - 2, 2
     - ``cache_clk``
     - intake credits returned in this cycle per class, 0 to 2
   * - ``lk_valid``
     - in
     - 1
     - ``cache_clk``
     - lookup request, only to the owning partition
   * - ``lk_addr``
     - in
     - 40
     - ``cache_clk``
     - lookup address, to every partition
   * - ``lk_hit``
     - out
     - 1
     - ``cache_clk``
     - hit, from the E2 register
   * - ``buf_wen``, ``buf_waddr``
     - out
     - 1, ``BUF_AW``
     - ``cache_clk``
     - SRAM write enable and address, sampled at the next falling edge
   * - ``buf_ren``, ``buf_raddr``
     - out
     - 1, ``BUF_AW``
     - ``cache_clk``
     - SRAM read enable and address, sampled at the next rising edge
   * - ``buf_rdata``
     - in
     - 256
     - ``cache_clk``
     - SRAM read data, valid 218 ps after the sampling edge
   * - ``rate_flush``
     - in
     - 8
     - ``cache_clk``
     - the channel's flush rate
   * - ``rate_latency_valid``, ``rate_latency``
     - out
     - 1, 16
     - ``cache_clk``
     - pulse with the latest read-latency report
   * - ``rate_sent_demand``, ``rate_sent_flush``
     - out
     - 1
     - ``cache_clk``
     - pulse, one line of that class has left the link and was freed
   * - ``ch_valid``, ``ch_first``, ``ch_class``, ``ch_addr``, ``ch_data``
     - out
     - as at the top
     - ``ch_clk``
     - the link
   * - ``ch_credit``, ``ch_bank_idle``, ``ch_rd_latency``,
       ``ch_rd_latency_valid``
     - in
     - as at the top
     - ``ch_clk``
     - credits, bank idle and latency reports

Buffer addressing
~~~~~~~~~~~~~~~~~

A descriptor's buffer slot is its index. Beat ``b`` of slot ``s`` is at buffer
address ``{s, b}``. A channel's buffer is four macros written and read at one
address, and macro ``m`` holds bits ``[64m+63:64m]`` of every beat. The top
loads a write-data register beside the macros with beat 0 of the line whose
request it sent at T0 at edge T2 and with beat 1 at T3, by its own count and
independent of the staging head (the head leaves only when the top sees
``in_commit``, after the next line may already be writing). Every mask bit is
set. The write port is clocked by the inverted ``cache_clk``, so the macros
sample ``buf_wen``, ``buf_waddr`` and the data half a cycle after T2 and T3.

Request pipeline
~~~~~~~~~~~~~~~~

Edges are counted from T0, the edge at which the top loads ``in_req_valid``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - T0
     - The top registers the request and moves the line into staging.
   * - T1
     - The partition registers the request and searches every valid
       descriptor.
   * - T2
     - Merge or allocate is decided, and ``buf_wen`` with ``buf_waddr`` =
       ``{slot, 0}`` is registered. The macros write beat 0 at the following
       falling edge.
   * - T3
     - ``buf_waddr`` = ``{slot, 1}`` is registered, and beat 1 is written at
       the following falling edge.
   * - T4
     - The descriptor commits, and ``in_commit`` is registered (with the
       credit return of a merge).
   * - T5
     - The top registers ``in_commit`` and removes the head of the staging.

The request merges into descriptor D when D has the same address and is
valid, committed, not issued and not merging, and is not being issued in the
same cycle. D's merging flag is set at T2 and cleared at T4, and D keeps its
class and age. The request's own credit is returned at T4. Otherwise the
request allocates the free descriptor of lowest index, with the newest age.
The credits guarantee that one is free.

At the commit of an allocation, every other valid descriptor of the same
address is superseded. An issued one becomes shadowed and stays until its
line has left the link. One that is not issued (possible only after a channel
reset has reverted it) is freed at once and its credit returned. There is at
most one committed, not shadowed descriptor per address at any time.

Lookup in the partition
~~~~~~~~~~~~~~~~~~~~~~~

The partition registers ``lk_valid`` and ``lk_addr`` at E1 and compares the
address with every valid, committed, not shadowed descriptor, merging ones
included. ``lk_hit`` is registered at E2. On a hit, ``buf_ren`` with
``buf_raddr`` = ``{slot, 0}`` is registered at E2 and ``{slot, 1}`` at E3,
ahead of any drain read. A miss reads nothing.

Drain and departure
~~~~~~~~~~~~~~~~~~~

The drain reads beat 0 and then beat 1 of each issued line, in issue order,
and writes each beat into the crossing FIFO at the edge after the macro
output is valid. The cache side keeps the descriptor of each line in the FIFO
in order. When the synchronized read pointer shows that beat 1 of the oldest
line has been sent on the link, its descriptor is freed, its credit is
returned on ``in_rtn_`` of its class, ``rate_sent_`` of its class pulses, and
the pending hold of its bank starts. One descriptor is freed per cycle at
most.
