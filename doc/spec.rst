Design specification
====================

Reedling-WBS is the write-back scheduler of a server processor's memory-side
cache. It takes dirty lines from the cache, holds them in a buffer for each
of four DDR5 channels, and drains them to the four channel controllers,
oldest first among the banks that each controller reports idle. A lookup port
lets the cache read back a line that is still queued. The block is built in
ASAP7 with the cache side at 900 MHz and is placed twice on the processor,
once for each group of four channels. What is seen at its ports and registers
is given in the Interface specification, and this document describes how the
design meets it.

Levels and units
----------------

There are two levels. ``wbs_channel`` is a hardened partition, placed four
times as ``u_channel0`` to ``u_channel3``. ``wbs_top`` is the block, with the
four partitions, sixteen buffer SRAMs and the top logic. Both read the sizing
parameter ``DESCRIPTORS`` from the package ``wbs_pkg``, so the partition is
placed with no parameter override.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - level
     - unit
     - function
   * - top
     - intake
     - two ports (``wbd_`` demand, ``wbf_`` flush) with a skid buffer each,
       channel hash, grant per channel, intake credits
   * - top
     - buffer (four)
     - write staging of one channel and its four SRAM wrappers
   * - top
     - lookup
     - request register, compare with the lines held at the top, broadcast
       to the partitions, hit collection and response data path
   * - top
     - rate controller
     - one update datapath visiting the four channels in turn
   * - top
     - register file
     - APB4 slave and its crossings into ``cache_clk``
   * - top
     - clocking
     - scan clock muxes, reset synchronizers and the cache reset pipeline
   * - partition
     - descriptor table
     - ``DESCRIPTORS`` entries with a merge search port and a lookup search
       port
   * - partition
     - scheduler
     - age order, a pending flag per bank, flush pacing by a token count
   * - partition
     - drain
     - owner of the channel's SRAM read port, lookup reads before drain reads
   * - partition
     - crossing FIFO
     - beats from ``cache_clk`` to ``ch_clk`` with Gray pointers, and the
       reset handshake
   * - partition
     - channel link
     - ``ch_clk`` side, credit counter, whole lines only
   * - partition
     - status crossings
     - bank idle, read-latency reports, each side's reset state

A descriptor holds valid, committed, merging, issued and shadowed flags, the
line address, class, bank and age. Its index is its buffer slot. SRAMs, clock
gates and synchronizers stand behind wrappers. Clock gates (``ICGx1`` with the
test enable on ``scan_en``) load every wide data register, which are the skid
buffers, the staging, the lookup snapshot, the FIFO storage and the link's
line register.

Sizing
~~~~~~

``DESCRIPTORS`` is 32, the planned size (24 to 48 is accepted). The buffer of
a channel is then four ``fakeregfile_64x64`` macros (64 words of 64 bits, 32
lines) with a 6-bit address. Above 32 it would be four ``fakeregfile_128x64``
macros with a 7-bit address. The estimates before the first synthesis were
24,000 cells per partition and 17,000 at the top, or 113,000 in all. The first
synthesis gave 22,842 partition cells at 32 descriptors, 23,775 at 34 and
24,677 at 36 (run r01), and 34 was used first as nearest 24,000. It was set
back to 32 (run r18) for two reasons. The specification's power limit rates
the ``fakeregfile_64x64`` buffer macro, and the sign-off judges the top's power
and static IR drop only with those macros in the layout (runs r10 to r17).
A 2x2 block of ``fakeregfile_128x64`` is also 67 um high, against 56 um for
``fakeregfile_64x64``, and it set the partition height. The cell estimate is
not a target, and 32 descriptors keep the link at its full rate (Verification
plan, section Figures). The top came to 33,555 cells at the first synthesis,
about twice its estimate, mostly in flops of the skid buffers, staging and
lookup data path.

Flush lines may hold at most ``FLUSH_CAP`` descriptors of a channel, so that
``DEMAND_RESERVE`` descriptors stay for demand write-backs whatever the flush
rate. A descriptor is busy from the request to the free after its line has
left the link, about 25 ``cache_clk`` cycles (28 ns) when nothing waits. To
keep the link busy (one line per 2.5 ns) demand lines alone therefore need
28 / 2.5 = 11.2 descriptors, and ``DEMAND_RESERVE`` is 12. ``FLUSH_CAP`` is
``DESCRIPTORS - DEMAND_RESERVE``, 20 at 32 descriptors.

Data flow and pipelines
-----------------------

Intake
~~~~~~

A line arrives as two 256-bit beats on one intake port. Each port's ready is a
register, because the 500 ps port budgets leave no room for a path from an
input to an output, so each port has a skid buffer. A complete line moves to
the write staging of its channel (three lines, at the top beside the channel's
SRAMs, because a line stays there five cycles and a channel can take a line
every two) when the grant rules of the Interface specification, section Channel
grant and credits, allow it, and the request goes to the partition at the same
edge. The top keeps one intake credit per free descriptor of each channel, and
a flush cap, so a port stalls only on the channel of its line.

Request pipeline
~~~~~~~~~~~~~~~~

The partition registers the request, searches its descriptors, and decides at
the second edge whether the line merges into a queued descriptor of the same
address or takes a free one. It then drives the SRAM write address and enable
for two cycles, and the staging supplies the two beats. The descriptor commits
at the fourth edge, and the top drops the line from its staging when it
registers the commit. The edge-by-edge table is in the Interface
specification, section Request pipeline.

A merge sets the descriptor's merging flag at its decision, which keeps the
descriptor from issue until the merged line is written. A merge decided
before an issue is therefore never written after it. An allocation supersedes
older descriptors of its address at its commit, not at its allocation, so an
issued copy stays visible to lookup until the newer copy is whole. The hold
rule at the intake keeps a second line of an address out of the request
pipeline until the first has committed, so a search never misses a line that
is still being written.

Scheduler and drain
~~~~~~~~~~~~~~~~~~~

A descriptor passes through allocated, committed, issued and sent. Each
cycle the scheduler issues at most one committed, unissued, not merging
descriptor whose bank is idle and not pending. Flush lines are paced by
a token count on the channel's flush rate and go first while they hold a
token, and the oldest eligible descriptor of the chosen class is taken. An age matrix gives the allocation order. Issue sets the
bank's pending flag. The controller's bank idle report comes back through
the link and two synchronizers about 16 cycles after an issue, and without the
flag the scheduler would issue to the same bank again before the report had
changed.

The drain reads beat 0 and beat 1 of each issued line on the SRAM read port,
in issue order, and writes each beat into the crossing FIFO at the edge after
the macro output is valid. The read data (``buf_rdata``) are launched by the
macro's output register and carry no logic on the way into the FIFO. A
lookup takes the read port for two cycles ahead of the drain. An issued line's
slot is never written, so the delay changes no data.

The descriptor, its slot and its intake credit are freed only when the
synchronized sent pointer of the FIFO shows that beat 1 of the line has left
on the link. A line thus stays visible to lookup until the controller holds
it, including while it waits in the FIFO or in the link's line register for a
credit.

Crossing FIFO and link
~~~~~~~~~~~~~~~~~~~~~~

The crossing FIFO holds ``FIFO_BEATS`` = 16 beats, written in ``cache_clk``
and read in ``ch_clk``, with 5-bit binary and Gray pointers and two-flop
synchronizers. The storage is flip-flops without reset, and each word is
qualified by the pointers. Address and class are stored once per line. The
channel side has two read pointers. The load pointer fills the link's line
register, and the sent pointer advances by a line only when that line's beat
1 has been sent. Only the sent pointer crosses to the cache side. The link
starts a line only when its line register holds both beats and it has a
credit, and it sends the beats in two consecutive cycles. The line register is
refilled while the previous line is on the wires, which gives one line every
two ``ch_clk`` cycles.

The depth follows from the loop that the room for a line goes around. Room
freed when the link sends a beat 1 must be seen by the cache side, used for an
issue, filled by two SRAM reads, seen by the channel side, and sent again.
With N lines of room the link can carry at most N lines per loop. The loop at
the slow corner is:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - step
     - cycles
     - fixed (ns)
     - phase (ns)
   * - issue and SRAM read, until beat 1 is written into the FIFO
     - 3 ``cache_clk``
     - 3.33
     -
   * - write-pointer synchronizer into ``ch_clk``
     - 1 ``ch_clk``
     - 1.25
     - 0 to 1.25
   * - two link cycles (beat 0 and beat 1)
     - 2 ``ch_clk``
     - 2.50
     -
   * - read-pointer synchronizer into ``cache_clk``, up to the next issue
     - 2 ``cache_clk``
     - 2.22
     - 0 to 1.11
   * - loop
     -
     - 9.30
     - 0 to 2.36

The loop is about 10.5 ns on average (half of each phase) and 11.7 ns at the
worst phase. One line per two ``ch_clk`` cycles is one line per 2.5 ns, which
needs 11.7 / 2.5 = 4.7 lines of room. Five lines (12.5 ns) would leave 0.8 ns,
less than the 2.2 ns by which one lookup's two reads can delay the drain. Six
lines (15 ns) leave 3.3 ns, so the FIFO needs at least 12 beats. It has 16, so
that the Gray pointers wrap with a power-of-two depth. The four beats above
the minimum cost about 1,100 flip-flops per partition. An 8-beat FIFO would
give only about 476 lines per 1000 ``ch_clk`` cycles on average, and 428 at
the worst phase.

Lookup stages
~~~~~~~~~~~~~

A lookup has a fixed latency, because the cache's miss pipeline holds each
read for exactly that long. The request register at the top (E0) drives the
address to all four partitions and the request to the owning one. The
partition registers it (E1), compares it with every descriptor and encodes
the hit in one cycle (E2), and on a hit drives the read address of beat 0. At
E3 the macro samples that address and the top registers the hit. Each buffer
pair has its own E4 data register beside its macros, which takes the read
data of the hit's channel, and the centre's E5 register chooses between the
two pairs. Registers near the pins (E6) carry the beats to the response port.
Both partition crossings are registered on both sides, and neither can be
pipelined away. In the same cycle as the partition search, the top compares
the address with the lines it still holds (skid buffers and staging, whose
addresses stay at the centre). A staging line that matches is copied beside
its buffer pair, one beat at E2 and one at E3, and a skid line at the centre,
so no whole line travels along the strip. A match at the top is newer and
wins.

The macro read into the E4 register has about 0.84 ns of slack at the slow
corner. That figure rests on the macro's typical-only timing model (218 ps
clock to output) and is an estimate.

Rate control
~~~~~~~~~~~~

The rate controller at the west end keeps one flush rate per channel and
drives it to the partition's scheduler. Each partition sends its latest read-
latency report, and one update datapath visits the channels in turn and
adjusts each rate, between a floor and a ceiling, so that the channel's read
latency approaches its target. The register file holds the targets, gains,
floors and ceilings in ``apb_clk`` with working copies in ``cache_clk``, and
reads the rates, latencies and line counters by snapshot. The arithmetic is
given in the Interface specification, section Rate controller.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - clock
     - period
     - source and pin
     - drives
   * - ``cache_clk``
     - 1.111 ns
     - cache, west end
     - top and the intake side of every partition
   * - ``ch_clk0`` to ``ch_clk3``
     - 1.25 ns
     - channel controller, south edge beneath its partition
     - the partition's ``ch_clk``
   * - ``apb_clk``
     - 10 ns
     - control fabric, west end
     - register file
   * - ``scan_clk``
     - 10 ns
     - west end
     - everything, in shift mode only

The four functional clocks are asynchronous to each other. The modes are
``func`` and ``shift``. Each functional clock input of the top passes a scan
clock mux, placed beside its pin, that selects ``scan_clk`` when
``scan_mode`` is 1. The muxes of ``cache_clk`` and ``apb_clk`` stand at the
west end. Each ``ch_clk`` mux stands in the south band beneath its partition,
and ``scan_clk`` is routed to it. A partition therefore has the clock ports
``cache_clk`` and ``ch_clk`` only, and its shift-mode constraints create
``scan_clk`` on both.

Resets
~~~~~~

Flip-flops use synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. Each domain has a reset input, asserted at once and
released through a two-stage synchronizer in the domain's clock, which
``scan_mode`` holds inactive. The cache reset is synchronized once at the
top and reaches the top logic and each partition through register pipelines
of equal depth, so every ``cache_clk`` register leaves reset at the same edge.
Each ``ch_rst_nK`` is synchronized at the top in the muxed ``ch_clkK``, in the
south band, and goes to its partition. The outcome of each reset alone is
given in the Interface specification, section Resets.

The crossing FIFO survives a reset of either side. The partition's resets
arrive synchronized to their clocks, and each side sees the other side's
reset state through a plain two-flop synchronizer, so assertion is
synchronous on the side that keeps running. Neither pointer is reset directly
by its domain's reset. Each is frozen first and cleared only inside a
handshake of a request (``creq``, from the cache side) and an acknowledge
(``hack``, from the channel side).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - cache side
     - action
     - leaves when
   * - RUN
     - normal operation
     - the cache reset is asserted, or the channel side is seen in reset
   * - REQ
     - ``creq`` = 1, no FIFO writes, no issue
     - ``hack`` = 1 is seen and the channel side is not seen in reset
   * - CLEARED
     - clears the write pointer, the reserved room and the issue order,
       abandons a drain in progress, reverts every issued descriptor
       (shadowed ones are released one per cycle afterwards with their
       credit, others become unissued and keep their age), and clears every
       pending flag
     - after 4 cycles, once neither the cache reset nor the channel side's is
       seen; a channel reset seen here returns to REQ
   * - DONE
     - ``creq`` = 0
     - ``hack`` = 0 is seen in 3 consecutive cycles with no channel reset
       seen; a channel reset seen here returns to REQ

The cache reset forces REQ from any state. From REQ until RUN the
synchronized sent pointer is ignored and no departure is counted, because
the pointer's clear from N to 0 would otherwise read as lines sent.

On the channel side, ``creq`` = 1 stops reading, clears the read pointers,
empties the line register unless its line has started, and raises ``hack``.
``creq`` = 0 lowers ``hack``, and reading resumes once the channel is out of
reset. ``ch_rst_n`` empties the line register, clears the credit counter, the
port registers and the link's valid, first and class outputs, and holds
``hack`` at 0, so a channel reset completes the handshake after it ends.
After its own reset the channel side reads nothing until it has seen one
whole handshake. A line whose beat 0 has left when ``creq`` arrives is
finished with beat 1, but its sending does not move the cleared sent pointer.
A line that has not started is dropped, because the clear releases every
pending flag and the line could otherwise leave after newer lines to its bank.
A line is never torn by a cache reset, and descriptors are held until their
line has left, so the lines that a channel reset empties from the FIFO are
issued again after it.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 28 40

   * - crossing
     - direction
     - method
   * - FIFO write pointer
     - ``cache_clk`` to ``ch_clk``
     - Gray code, two flip-flops per bit
   * - FIFO sent pointer
     - ``ch_clk`` to ``cache_clk``
     - Gray code, two flip-flops per bit
   * - FIFO storage
     - ``cache_clk`` to ``ch_clk``
     - held words qualified by the pointers
   * - bank idle
     - ``ch_clk`` to ``cache_clk``
     - one synchronizer per bit, each bit a level
   * - read-latency report
     - ``ch_clk`` to ``cache_clk``
     - held value with a toggle handshake
   * - configuration registers
     - ``apb_clk`` to ``cache_clk``
     - held values with a toggle handshake
   * - counter snapshots
     - ``cache_clk`` to ``apb_clk``
     - request and acknowledge
   * - reset states, ``creq`` and ``hack``
     - both ways
     - one synchronizer each

Every synchronizer is two flip-flops. The cache side takes a read-latency
report two cycles after the report's toggle has passed its synchronizer, so
that a toggle moved by a channel reset arrives after the reset is seen, and
only in RUN while the channel side is not seen in reset. A report that
arrives outside RUN is dropped.

Each crossing is constrained by ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never by a clock group, so that a path that misses
its synchronizer is still timed.

Hold plan
---------

Hold is closed by design first and by buffers last. The SRAM write port is
clocked by the inverted ``cache_clk``, so the write data, mask, address and
enable have half a period (555 ps) of hold margin against the macro's 50 ps
hold at every corner, and half a period of setup. The read port runs on the
rising edge. Its address and enable come from partition registers and are the
only SRAM inputs expected to need delay cells. The drain bus is launched by
the macro's 218 ps clock to output, which covers the hold of the FIFO storage
(both macro figures rest on the typical-only model and are estimates). Every
partition crossing is registered on both sides, and the top clocks its
boundary registers at the partitions' mean ``cache_clk`` arrival.

The hold-buffer share is the area of buffers and delay cells inserted for
hold over the level's cell area. Its limit is 8% in each partition and 10% at
the top, at SS, TT and FF in both modes. The scan shift paths are expected to
need about 3% in a partition and 5% at the top, which leaves about 5% at each
level for functional hold. The project's own script counts the share at
each level and corner.

The top's last hold repair runs on the routed layout with extracted
parasitics, one corner a session: SS, TT, FF, SS again for setup, and FF
again for the hold that the second slow-corner round took. With the three
corners loaded together, the fast corner took part of the slow corner's
delays and showed shift-mode hold met on ends that missed by 40 ps. The
fast corner aims 30 ps past zero and the others 20 ps, because the
slow-corner repair resizes cells on the intake inputs and takes up to 10 ps
of fast-corner hold. On the 6 to 1 strip that resizing left two intake
inputs 17.6 ps short of hold at FF (run r23). A session of one corner sees
no other corner's setup slack, so the last fast-corner round reads a list
of the pins that the slow round before it left under 250 ps of setup
slack. It puts each hold cell in front of the failing path's input pin
nearest its end whose slow-corner slack can pay for the cell, taken as four
times the setup slack the cell takes from that pin at FF, with 20 ps kept,
so the cell delays that branch alone. The general repair then takes only
the ends that no branch could pay for, to 20 ps. In a trial on run r23's
layout, the general repair alone met that hold with cells on the shared
input net and on the channel hash behind it, which then missed setup at SS
by 132 ps.
In shift mode the west trees reach ``scan_clk`` through chains of delay
buffers, which speed up more at FF than the long ``cache_clk`` trunk wires, so
the paths from the register file into the rate controller need their hold
cells at FF.

Scan
----

The design has full scan with SDFH flip-flops and ``ICGx1`` clock gates whose
test enable is ``scan_en``. Both levels have the ports ``scan_mode``,
``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. The top has 16 chains,
and each passes through a segment of every partition. In the RTL
``scan_out`` is 0, the partitions' ``scan_in`` is tied to 0, and the chains
are stitched in the layout. At the top, each partition's ``scan_in`` is
driven through an AND gate with ``scan_en``, so that it stays at 0 in
functional operation, as in the RTL, and the chain's data does not toggle
the partition's scan inputs.

In shift mode every domain runs on ``scan_clk``, but the trees of the top and
the partitions keep their different insertion delays. A chain segment stays on
one clock tree. Wherever a chain passes from one tree to another (top and
partition, or ``cache_clk`` and ``ch_clk``), a lockup latch clocked by the
launching tree holds the bit for half a cycle. The latch is placed beside the
element that it feeds, because the path from its output has only the half
cycle after the falling edge, while the wire ahead of it may borrow into the
transparent phase. No chain ends on either stage of a synchronizer, because
every chain ends on its ``apb_clk`` slice and the last flop drives
``scan_out``, timed on ``cache_clk``. A synchronizer at the end of a slice
moves to the slice's front. The partition's timing views are written without case
analysis on ``scan_en``, so both its functional and its scan arcs reach the
top.

Floorplan
---------

The outline is a 6:1 strip between the cache slice row to the north and the
memory controller row to the south. The four partitions sit in a row, each
above its controller, with the buffers and the top logic between them. All
sizes below are first estimates and are recomputed from the first synthesis.

Partition
~~~~~~~~~

ASAP7 cells are 0.27 um high. A scan flip-flop is about 0.36 um² and a small
gate about 0.06 um². At an assumed average of 0.145 um² a cell, 24,000 cells
take about 3,500 um². At the starting utilization of 58% the partition needs
about 6,000 um², which is about 100 um wide and 60 um high. The buffer beside
it, whose macro column is 56 um high, must fit within that height. A 2x2 block
of ``fakeregfile_128x64`` (used above 32 descriptors) is 67 um high and would
set the partition height instead.

The partition routes on M1 to M6, and the top on M1 to M7. M8 and M9 carry
power only. The partition's pins are on three edges:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - north
     - ``in_``, ``lk_``, ``rate_``, ``cache_clk``, ``cache_rst_n``, scan
   * - buffer edge
     - ``buf_`` (east in ``u_channel0`` and ``u_channel2``, west in the
       mirrored ``u_channel1`` and ``u_channel3``)
   * - south
     - ``ch_``, ``ch_clk``, ``ch_rst_n``

Buffers
~~~~~~~

A ``fakeregfile_64x64`` is 8.36 um wide and 28 um high, with every signal pin
on its west edge on M4 and its supply pins on M4. A channel's four macros form
a 2x2 block whose pins face its partition. A macro's pins lie on the M4
tracks only when its origin is on the 0.048 um pitch of M4, and 28 um is not,
so the upper row stands 28.08 um above the lower, the next step on both the
rows and the M4 pitch. The block is 16.7 by 56.1 um. The region
between ``u_channel0`` and ``u_channel1`` holds the blocks of channels 0 and 1
(33.4 um of macros), with the channel between the two columns of each block
for the pins of the far column, a halo on each side, and the staging logic.
It is 50 um wide. The same holds between ``u_channel2`` and ``u_channel3``.

North band
~~~~~~~~~~

A north band runs the full length above the partitions and buffers. It holds
the intake, lookup and response logic at its centre below their pins, and
carries every east-west net of the top, because the partitions own M1 to M6
beneath it and M6 is the last horizontal layer the top may route. Its height
comes from a track count at the busiest cut, above ``u_channel1``, where 993
nets cross after the strip rework (both intake beat buses, the lookup
response, the requests, the rate links and scan).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - layer
     - pitch
     - east-west tracks per um of height
   * - M2
     - 7 tracks per 0.27 um row
     - 22.2 (six of the seven, one lies on the rail)
   * - M4
     - 0.048 um
     - 20.8
   * - M6
     - 0.064 um
     - 15.6
   * - total
     -
     - 58.6, or 29.3 at 50% use

Not every track can take a crossing net. The band also carries the wiring of
its own cells, and the M6 straps and the via stacks of the M5 straps take
tracks. The share was measured on the global route of the placed top. At 75%
the router was asked for 17% more than it had at the busiest cut, and at 64%
for 2% more. After scan, the clock trees and repair, 2,044 nets crossed the
strip's centre against the 2,090 tracks of a 31 um band, so the band was
sized for half its tracks (38.1 um). The detailed router then left 1,184
violations at the band's centre, so it is sized for 45%. The 993 nets then
need 993 / (0.45 x 58.6) = 37.7 um, and the ``cache_clk`` trunk (double width
on M6) and its repeater rows bring the band to 41.9 um (155 rows). The placement target density of the top is 0.55, because
the intake's cells at 0.60 left a few columns of the band's centre short of
tracks.

The intake skids and the lookup's snapshot of them stand at the band's centre
below the north pins, and every flop of theirs drives the four buffer
stagings and the lookup compare. At the band's density the detailed router
found more nets than tracks over their columns, so their cells keep four
free sites on each side in placement, and the global route holds back a fifth
of every layer's tracks.

Outline
~~~~~~~

From west to east:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - region
     - width (um)
     - contents
   * - west end
     - 14
     - APB pins, ``cache_clk``, ``apb_clk``, ``scan_clk``, scan and reset
       pins, register file, rate controller, the ``cache_clk`` and ``apb_clk``
       muxes
   * - P0
     - 100
     - ``u_channel0``, R0
   * - B0, B1
     - 50
     - buffers of channels 0 and 1
   * - P1
     - 100
     - ``u_channel1``, mirrored (MY) so that its buffer edge faces B1
   * - channel
     - 12
     - plain channel, the most that the floorplan allows
   * - P2, B2, B3, P3
     - 100, 50, 100
     - as P0, B0 and B1, P1

The regions add up to 526 um, and 2 um at each end give 530 um. The height is
the north band (26 um), the partitions (60 um) and a south band of seven rows
(about 2 um) for the top's port buffers of the channel ports, or 88 um. The
strip is therefore about 530 by 88 um (6.0 to 1).

The first synthesis changed these figures. The north band needs 41.9 um for
its 993 nets, and a buffer pair is 50.7 um wide. At an aspect of 0.6 the
partition was 116.2 by 70.5 um and the strip 596.8 by 118.8 um (5.02 to 1),
which missed the 6 to 1 of the requirement. The partition is therefore low
and wide, at an aspect of 0.44 and the same 58% utilization, or 135.3 by
60.8 um, which still covers the 56.1 um blocks of ``fakeregfile_64x64``
beside it. The south band has 16 rows, because the hold repair of the
channel ports at FF left router violations in eight. The strip is then
673.7 by 111.2 um (6.06 to 1, run r26), and its ``cache_clk`` trunk and
H-tree are longer (see the clock plan).

The register file and the rate controller are fenced in the west end, clear
of ``u_channel0``. The fence is as wide as the west end and hangs from the top
of the core, so that the rate links leave it
straight into the band. Its height is set from the cell area of the two units
at 50% utilization (about 48 um for 343 um² of cells).

Pins
~~~~

North pins keep the cache's order, west to east: ``wbd_``, ``wbf_``, the
``lkp_`` request and ``lkp_rsp_``, centred on the strip. These are about 900
pins at 0.192 um (every fourth M5 track), which take about 173 um. Each channel port
(``chK_``, about 350 pins), its ``ch_clkK`` and ``ch_rst_nK`` stand on the south
edge beneath partition K. The APB port, the other clocks, the other resets and
scan are at the west end, packed from the top at 0.432 um in the order
``cache_clk``, ``cache_rst_n``, the APB port with its clock and reset, then
scan. The APB port thus enters the fence from the side.

Clock plan
----------

``cache_clk`` runs from its west pin along a dedicated trunk in the north band
to the centre of the strip, then as an H-tree to the two buffer pairs and on
to the four partition pins, so all four are at an equal wire length of about
450 um. The trunk uses ``BUFx12`` on M6 with a double-width rule, and the flow
estimates clock wires on that layer rather than at the platform's default,
which would give about 430 ps for the top alone. At about 0.6 ps/um at SS the
wire and its repeaters take about 270 ps, and the mux and root buffer about 40
ps, so a partition pin is reached about 310 ps after the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ``cache_clk`` insertion delay at SS
     - estimate (ps)
     - budget (ps)
     - limit (ps)
   * - top trunk and tree, to a partition pin
     - 310
     - 330
     -
   * - inside a partition
     -
     - 200
     - 350
   * - block pin to a partition flip-flop
     -
     - 530
     - 595

The budget of 200 ps inside a partition is a design target below the
partition's own limit of 350 ps, and the split leaves 65 ps of margin within
the 595 ps limit. On the 673.7 um strip the trunk and tree to the far
partition pin are about 600 um of wire rather than 450. Each arm of the H
therefore has a repeater halfway between the centre and its pair buffer,
because the unrepeated arms, with the centre driving both and each pair
buffer 250 um of wire, took 0.51 ps/um against 0.35 ps/um on the repeated
trunk. The routed top reaches the partition pins at 345.9 to 353.4 ps, over
the budget of 330 ps, and its latest sink, a top register, at 553.9 ps,
within the limit, with 52.2 ps of skew through the hierarchy (run r26). The
partitions' registers end by 522.4 ps, because a partition takes at most
180.8 ps inside. The global router keeps the double-width rule on
the trunk and H but drops it on the four nets from the pair buffers to the
partition pins, to reduce congestion, as its log says. The skew limits are
80 ps per domain inside a partition and 100 ps for ``cache_clk`` through the
hierarchy. Port budgets count from the mean clock arrival at the port
registers, so the port registers of each interface are clocked within 5% of
the period of their mean (56 ps for ``cache_clk``, 62 ps for
``ch_clk``). The intake skid buffers, whose registers are most of the
``cache_clk`` port registers, stand behind ``ICGx1`` gates with trees four
levels deep. On the first repair of the routed top, each gate whose port
registers end more than 2.5% of the period after the mean of the clock's
registers is made an ``ICGx3``, and the buffer that drives it a ``BUFx12f``. Each ``ch_clkK`` enters beneath its partition and passes only its
mux in the south band, and ``apb_clk`` stays at the west end.

Every clock cell of the top is SLVT: the trunk and H-tree buffers, the
tree builder's buffers, the clock gates, the clock muxes, the delay buffers
that balance the branches and the drivers of the macros' clock pins. At SS
cell delay is most of the way from the pin to a sink, and an SLVT buffer has
16 to 17% less delay than the LVT one at the same slew and load. Because
the gates, muxes and delay buffers are SLVT as well, every clock path of the
top scales alike from SS to FF, so the balance of the trees at SS, which
keeps shift-mode hold between them, still holds at FF. The four read clock
pins of a channel's macros are driven by a ``BUFx12f`` that hangs on the
register tap's own output, ahead of the delay buffers of the tap's tree,
with delay buffers of its own in front of it. The branches behind the
staging's clock gates end last, and every other branch, the partitions'
registers by their Liberty among them, is delayed at its root to their mean,
or to the partitions' registers where those end later. The register and gate
taps of the two inner quarters, between a pair and the centre, hang on the
arm's repeater, which the clock passes about 50 ps before it reaches the
pair buffer and turns back toward them.

Power grid
----------

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top grid adds M7, M8 and M9 straps over the whole strip, and M5
straps reach the M4 supply pins of the SRAMs. Power enters on M9 at points
50 um apart along each strap.

The buffer macros' M5 straps meet the grid where they cross the M6 straps,
which stand 10.8 um apart. A macro is 28 um high, so it crosses two VDD
straps or three as the rows fall, and with two the upper macros dropped
3.66% (run r21). The M6 straps therefore start 1 um above the lowest
macro, so that both macro rows cross three. The macros' M5 straps stand
1.08 um apart, from 0.46 um, rather than 2.16 um: with the wider pitch every
macro was still the worst node of the drop, at 2.62% on VDD (run r22), and
with the narrower one the drop was 2.36% (run r23).

The top has the same M1 and M2 rails. Joined straight from M1 to M5, the
grid's V1 arrays ended their M2 2 nm past the outer cuts, and the kit's rules
then keep any other V1 without an M2 end cap 30 nm away corner to corner
(V1.S.3). V1s inside scan flops beside the arrays stood 27.2 nm away. The M2
rail gives every grid V1 a full end cap, so such pairs come under the 27 nm
rule for one end-capped V1. The V1 blockages 30 nm wider than each grid
array, which kept the router's own V1s away while the grid had no end caps,
are gone. Around the rails' arrays they covered pins beside the rails, and
the router left 229 cut spacing violations against them.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. A partition takes 0.5% from its M6 pins to its cells, and
the top 2.5% from the M9 entry points to the partition pins and the SRAMs.
The SRAMs are assumed to draw 1.2 mW each at full rate, or 19.2 mW for the
sixteen of a block. Because the partition is small and close under the top's
straps, most of the drop is given to the top, where the current of all four
partitions and the SRAMs flows.

Cell budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - partition
     - top
   * - starting utilization
     - 58%
     -
   * - hold buffers and delay cells, share of cell area
     - at most 8%
     - at most 10%
   * - SLVT cells, share of cells
     - at most 28%
     - at most 28%
   * - plain channel between partitions
     -
     - at most 12 um

Synthesis maps to LVT, RVT and SLVT cells, and SLVT is meant for the few
paths that need it (the descriptor compare and hit encode, and the scheduler's
pick). The project's own scripts count the SLVT share, the hold-buffer share,
utilization and channel widths at each level.
