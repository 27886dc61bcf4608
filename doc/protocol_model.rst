Protocol model
==============

The ordering rules of the partition and the reset handshake of the crossing
FIFO are checked in Murphi with the Rumur model checker. Two models are kept
in ``model/``:

* ``wbs_messages.m`` follows the messages between the intake, the descriptor
  table and scheduler of one partition, the crossing FIFO, the link and the
  controller. The request pipeline and the scheduler take one step at a time
  in any order. The reset handshake, the link and the synchronizers move on
  edges of ``cache_clk`` and ``ch_clk``, as built.
* ``wbs_pipeline.m`` follows the partition and the top's intake, staging and
  lookup cycle by cycle in ``cache_clk``, with the registers, tables, stalls
  and bypasses of the RTL and no others.

``make model`` builds and runs every model run outside CI. Each model passes
through the C preprocessor, so a ``-D`` switch in ``MODEL_DEFINES`` selects one
of the broken variants below. ``MODEL_TIME_LIMIT`` (seconds, default 300)
bounds each run. A run that ends without "No error found", a time-out
included, fails the target. The checker reports no error only after a
complete search, so a search that is cut short never passes.

Message model
-------------

Clocks and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~

The two clocks tick in any order with one bound: between two ``ch_clk``
edges there are one or two ``cache_clk`` edges. At 900 and 800 MHz the real
pattern has two edges in about one interval of eight, so the model allows
more than the design sees, never less. Every two-flop synchronizer is
modelled as two registers. A value that changed since the receiving clock
last ticked can be sampled by the first flop at its old value once, which
stands for metastability and makes each crossing take two or three edges.
The Gray pointers are sampled at their new value or the value before it.

Each reset is held for at least four edges of its own clock, and both clocks
keep running during either reset.

Reset handshake as built
~~~~~~~~~~~~~~~~~~~~~~~~

The cache side follows the states of the RTL with the same names and
conditions. The counter is two bits wide and wraps.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - next state
   * - ``STATE_RUN``
     - ``STATE_REQ`` when ``ch_reset_seen`` is 1.
   * - ``STATE_REQ``
     - ``STATE_CLEARED`` when ``hack_seen`` is 1 and ``ch_reset_seen`` is 0.
       The counter is cleared.
   * - ``STATE_CLEARED``
     - ``STATE_REQ`` on ``ch_reset_seen``, else ``STATE_DONE`` when the
       counter reaches 3 (four edges).
   * - ``STATE_DONE``
     - ``STATE_REQ`` on ``ch_reset_seen``. ``hack_seen`` clears the counter.
       ``STATE_RUN`` after three consecutive edges with ``hack_seen`` at 0.

The cache reset forces ``STATE_REQ`` in every state. The clear (write
pointer, departures, room, issue order queue, pending flags, and issued
descriptors reverted) acts one edge after ``STATE_REQ`` is left for
``STATE_CLEARED``. Shadowed descriptors that a clear reverts are released
one at a time afterwards. The write pointer is not reset by the cache reset.

On the channel side, the channel reset clears ``hack`` and sets ``hold``,
the line register, the output register and the credit counter. The read
pointers are not reset by it. ``creq_seen`` raises ``hack`` and ``hold`` and
clears both read pointers at every edge while it lasts. When ``creq_seen``
falls, ``hack`` and ``hold`` fall together, and loading can start one edge
later. ``creq_seen`` also empties the line register unless its line has
started. A line whose beat 0 is on the link is finished with beat 1, but the
cleared sent pointer does not move for it. The ``ch_in_reset`` register and
``hack`` cross through separate synchronizers.

The earlier version of this model used its own rules. The table compares
them with the RTL, whose rules pass every run of the model.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - earlier model
     - RTL
     - RTL rule
   * - ``hack`` and the channel reset state taken together after two equal
       samples
     - separate synchronizers, and ``STATE_DONE`` waits for three edges of
       ``hack`` at 0 without ``ch_reset_seen``
     - passes
   * - cache reset moves to REQ only from RUN and REQ
     - cache reset forces ``STATE_REQ`` in every state
     - passes
   * - CLEARED left when both synchronized pointers equal their sources
     - CLEARED left after four edges
     - passes
   * - a ``hack`` seen in RUN starts a new handshake
     - RUN ignores ``hack``
     - passes
   * - only DONE returns to REQ on a channel reset
     - RUN, CLEARED and DONE return to REQ on ``ch_reset_seen``, and REQ
       waits for it to fall
     - passes
   * - shadowed descriptors freed at the clear
     - released one per cycle after the clear
     - passes

Both counterexamples of the earlier version (a stale ``hack`` taken as the
acknowledge after a cache reset, and a channel reset during DONE) need a
handshake that completes within one or two edges. The four-edge dwell in
``STATE_CLEARED`` and the three-edge wait in ``STATE_DONE`` are longer than
the round trip of ``creq`` and ``hack``, so neither trace exists in the RTL.

Size and cut
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - in the model
     - in the design
   * - descriptors (and buffer slots)
     - 2
     - 32
   * - flush cap
     - 1
     - 20
   * - line addresses
     - 2
     - 2^40
   * - banks
     - 1
     - 32
   * - crossing FIFO
     - 4 beats (2 lines)
     - 16 beats
   * - write staging
     - 2 lines
     - 3 lines
   * - link credits
     - 1
     - 32

The staging size does not matter at two descriptors, because the credits
allow at most two lines in staging. Data is not stored as values. Each
accepted line of an address gets the next version number of that address,
and versions are renumbered densely after every step. Fields of idle entries
are undefined, and a read of an undefined field is an error, so a read of a
free slot or of a FIFO word that was already loaded or abandoned by a clear
is caught without a separate check.

The model is run three times, each cut so that it completes within five
minutes on four threads:

.. list-table::
   :header-rows: 1

   * - run
     - lines accepted per run
     - resets per run
   * - ``wbs_messages_traffic``
     - 3
     - none
   * - ``wbs_messages_cache_reset``
     - 2
     - one cache reset
   * - ``wbs_messages_channel_reset``
     - 2
     - one channel reset

The cut leaves out two resets in one run (a channel reset during the
handshake of a cache reset, or two handshakes back to back), a reset with
more than two lines in the block, and more than three lines without resets.
A channel reset with both lines in flight (one in the FIFO and one in the
link, or an issued copy and its newer copy) is inside the cut.

Pipeline model
--------------

Each step of ``wbs_pipeline.m`` is one rising edge of ``cache_clk`` followed
by the falling edge on which the macros write. The inputs of each edge are
free: the beat taken on each port (beat 0 of an address, beat 1, or none), a
lookup, bank idle, the gain of the flush token count, and whether the link
sends the oldest whole line in the FIFO. The model holds, as built:

* the skid buffers with the acceptance order, the registered hold rule, the
  request spacing, the credits with their registered returns and the tie
  alternation. A granted line moves to staging one beat per cycle, beat 0
  at the grant edge and beat 1 at the next, and its skid slot is freed only
  after beat 1 has moved. A port is not granted while it sends beat 1.
* the staging of three lines, complete one edge after the push and removed
  when ``in_commit`` is registered, and the write register beside the
  macros, loaded with beat 0 at T2 and beat 1 at T3 by the buffer's own
  count of pushes,
* the request register, merge search with the pick exclusion, allocation of
  the registered lowest free entry, the two buffer writes, commit with
  supersede and the credit returns,
* the registered pick and issue, the superseding mask, the age matrix, the
  pending flag and its hold after departure, and the flush token count with
  the alternation of flush and demand,
* the lookup at the top (compare from E0 to E1, a top match wins), the copy
  of a matching skid or staging line with beat 0 at E2 and beat 1 at E3, the
  search in the partition (E1 to E2), the read port with the two lookup
  reads ahead of the drain, and the answer,
* the drain, the issue order queue, the room count, and free at departure.

The token count is kept in lines. It holds 0 to 2, a flush issue costs 1,
and each cycle gains 0 or 1. A gain of 1 in some cycles and 0 in others
stands for every rate of at least one 256th of a line per cycle, because
only the cycles in which the count reaches a whole line matter. The pending
hold is 2 cycles instead of 16. Each skid buffer has one slot instead of
two. With one slot the earliest refill of a slot is the same as with two
(beat 0 one edge after the slot is freed), and the second slot adds only
queueing.

Two runs are cut differently, because no single cut completes in five
minutes with the liveness proof:

.. list-table::
   :header-rows: 1

   * - run
     - descriptors and addresses
     - lines
     - lookups
     - bank idle
     - liveness
   * - ``wbs_pipeline``
     - 2 and 2 (flush cap 1)
     - 2
     - yes
     - free
     - proved
   * - ``wbs_pipeline_issue``
     - 3 and 3 (flush cap 2)
     - 3
     - no
     - free
     - not checked

Two descriptors are the smallest size at which the skid and staging copies
of a lookup meet a refill, a merge or a drain. The alternation needs three,
because a flush line can pass an eligible demand line twice only if two
flush lines are eligible together (and likewise for two demand lines). Each
address is its own bank. The model leaves out resets (the message model
covers them), a second lookup in flight, the link side beyond its sent
pointer, and the release of reverted shadowed lines, which happens only
after a reset. The staging never holds three lines in ``wbs_pipeline``, so
a lookup that copies a staging entry while a full staging refills it (the
tightest case, refill at E2) is not inside either cut.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - form
   * - ownership
     - At most one valid, committed, not shadowed descriptor per address. A
       buffer write must come from the request that owns the slot (valid,
       not issued, merging or not yet committed) with the data of its own
       line and beat, no allocation may take a valid entry, and a commit may
       drop at most one descriptor. The write enable and beat of the
       partition must be in step with the write register.
   * - data
     - The lookup answer is the newest line whose beat 1 was accepted at or
       before E0, both beats of one copy, from the top, the buffer or
       memory. A beat 0 without its beat 1 carries no version, so a copy
       that takes half of a refilled slot is torn. The staging may not hold
       two lines that one lookup matches. When the block is empty, memory
       holds the newest copy of every address.
   * - order
     - The controller never receives a copy older than the one it holds, a
       torn line, beat 1 without beat 0, or beats out of order.
   * - pace
     - A flush line is never issued without a whole line of tokens.
   * - alternation
     - While a demand line is eligible at every pick, at most one flush
       issue goes before a demand issue. While a flush line is eligible and
       holds a token at every pick, at most one demand issue goes before a
       flush issue. Both are bounded-response checks made by a monitor that
       records at each pick which classes could have gone.
   * - deadlock
     - From every reachable state a state is reachable in which every
       accepted line has left (Rumur liveness), and no state is without a
       successor.
   * - messages
     - A commit with empty staging, a credit returned twice, a departure of
       a line that was not drained, a FIFO word overwritten before it was
       sent, and a read of an unwritten word are errors.

After a cache reset the data checks of an address are suspended until a new
line of that address is accepted, because the block may drop what it held.

Message model and RTL
---------------------

The message model follows the reset handshake (``wbs_fifo_reset.sv``), the
crossing FIFO and the link as built: the four states and their conditions,
the 4-cycle dwell and the 3-cycle wait, the registered clear, departures
counted only in RUN, the channel side's ``hack`` and ``hold``, the read
pointers cleared by ``creq_seen`` and not by the channel reset, and the line
register with its counted flag, emptied at ``read_clear`` unless its line has
started. Shadowed descriptors reverted by a clear are released one at
a time in any order and at any time in the model. The RTL releases the
lowest one first, one per cycle and not in a cycle with a commit or a
departure, which is one of the orders the model allows. The skid to staging
by beats, the three staging lines, the write register, the lookup copies and
the token count lie inside the intake and the scheduler, which the message
model treats as steps in any order.

Results
-------

Runs use four threads of the checker.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - verdict
   * - ``wbs_messages_traffic``
     - 743,052
     - 71 s
     - no error, liveness proved
   * - ``wbs_messages_cache_reset``
     - 414,848
     - 25 s
     - no error, liveness proved
   * - ``wbs_messages_channel_reset``
     - 1,710,900
     - 176 s
     - no error, liveness proved
   * - ``wbs_pipeline``
     - 112,906
     - 86 s
     - no error, liveness proved
   * - ``wbs_pipeline_issue``
     - 812,997
     - 118 s
     - no error

Rules decided while writing the models
--------------------------------------

#. The write data of the buffer follows the order of the pushes into
   staging, not the head. The RTL does this with the write register.
#. The sent pointer that crosses to the cache side moves when beat 1 of a
   line is sent. A line that the link has started when the read pointers are
   cleared is finished without moving it, and one that has not started is
   dropped. The RTL does both.
#. The controller counts a credit as used from the start of the line, and a
   channel reset makes it discard a beat 0 that has no beat 1.
#. A lookup that matches two staged lines returns their OR. The hold rule
   is what keeps staging to one line per address, so the model treats two
   matches as an error rather than as an answer.

Counterexamples
---------------

The RTL gives no counterexample in any run. Each trace below was found by
the pipeline model with one rule of the RTL removed, and shows why the rule
is there. Edges are numbered from the first input, and each trace is
matched by a testbench run (Verification plan, section Runs).

Write data from the staging head (``HEAD_WRITE_SELECT``)
  Edge 1 takes beat 0 of line A (address 0) on the demand port and of line
  B (address 1) on the flush port, and edge 2 both beats 1. A is granted at
  edge 3 and B at edge 5. Beat 0 of B is written at the falling edge after
  edge 7, and the top removes A from staging only at edge 8, so the head
  still holds A. Testbench: ``merge_issue``, staged writes.

Skid slot freed at the grant (``EARLY_SKID_FREE``)
  Both ports take a line of address 0 at the same edges, so the flush copy
  goes first and the demand copy waits on the hold rule until the flush
  copy commits. A lookup accepted at the edge that grants the demand copy
  finds it neither in the skid buffer (freed) nor in staging (not yet
  complete), and returns the flush copy from the buffer. Testbench:
  ``lookup_races``, lookups in every cycle from the last beat to the
  commit.

Beat 1 copied late (``LATE_SNAPSHOT_HIGH``)
  A line of address 0 completes at edge 2 and is looked up at edge 3, the
  edge of its grant. Its slot is freed at edge 4 and refilled by a newer
  line of the address at edges 5 and 6. Beat 1 copied at E4 (edge 7) instead
  of E3 belongs to the newer line. Testbench: ``lookup_races``, two passes
  one cycle apart on both ports. No run refills a slot in exactly these
  cycles on purpose.

Hold rule dropped (``NO_HOLD_RULE``)
  Both ports take a line of address 0 at one edge. The flush copy is
  granted first and the demand copy two cycles later, so staging holds
  both, and a lookup matches both. Testbench: ``merge_issue``, the same
  address on both ports in the same cycle.

Merging flag dropped (``NO_MERGING_FLAG``)
  The merge is decided, the bank turns idle, and the descriptor issues
  between the decision and the write of beat 1. Testbench: ``merge_issue``,
  the bank released at every offset around a merge.

Drain ahead of a lookup (``NO_LOOKUP_FIRST``)
  A lookup hit and a drain read want the read port in the same cycle. The
  drain loses its beat, and the link receives beat 1 where beat 0 was due.
  Testbench: ``merge_issue``, lookup hits among lines being drained.

Flush first without alternation (``FLUSH_FIRST``)
  A demand line of address 0 and flush lines of addresses 1 and 2 are
  eligible while the token count fills to two lines. Both flush lines then
  issue ahead of the demand line. Testbench: ``credits``, demand lines
  measured behind a busy flush port.

Demand first (``DEMAND_FIRST``)
  Two demand lines issue ahead of a flush line that holds a token.
  Testbench: ``credits``, the flush share at ``8'h30``.

No rate floor (``NO_RATE_FLOOR``)
  With a gain of 0 in every cycle a flush line never leaves, and the block
  never empties. Testbench: ``credits``, the flush rate at 1.

For the reset handshake the directed cases are in ``reset_cache`` (a second
cache reset 0 to 31 cycles after the first ends) and ``reset_channel`` (a
channel reset in each cycle of CLEARED and DONE after a cache reset).

Breaking the models
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - switch
     - rule removed
     - result
   * - ``HEAD_WRITE_SELECT``
     - write register loaded by its own count
     - "slot written with data of another line" (13,712 states)
   * - ``EARLY_SKID_FREE``
     - skid slot freed after beat 1 has moved
     - "lookup returns an old copy from the buffer" (12,241 states)
   * - ``LATE_SNAPSHOT_HIGH``
     - beat 1 of a top copy taken at E3
     - "lookup returns a torn line" (24,700 states)
   * - ``NO_HOLD_RULE``
     - intake hold rule
     - "lookup merges two staged lines" (1,065 states)
   * - ``NO_MERGING_FLAG``
     - merging flag from decision to commit
     - "slot written by a request that does not own it" (5,761 states)
   * - ``NO_LOOKUP_FIRST``
     - lookup reads ahead of the drain
     - "link beats out of order" (7,805 states)
   * - ``NO_RATE_FLOOR``
     - token gain of at least one 256th of a line
     - liveness violated (22,517 states)
   * - ``NO_MOVING_HOLD``
     - no grant while the port sends beat 1
     - not caught (112,906 states, as with the rule). The head line is the
       one still moving, and the request spacing already keeps it from a
       second grant.
   * - ``FLUSH_FIRST``
     - alternation after a flush issue
     - "eligible demand line passed by two flush issues" (262,825 states)
   * - ``DEMAND_FIRST``
     - flush with a token ahead of demand
     - "flush line with a token passed by two demand issues" (143,950 states)
   * - ``NO_PICK_EXCLUSION``
     - a picked descriptor is not merged into
     - "slot written by a request that does not own it" (6,002 states)
   * - ``NO_SUPERSEDE_MASK``
     - no pick of a line being superseded
     - not run on this version. Without resets the line to be superseded
       is always issued or merging, so the mask never acts.
   * - ``SHORT_CLEARED``, ``SHORT_DONE``
     - four-edge dwell in CLEARED, three-edge wait in DONE
     - not caught with one reset and one line per run. The release of
       ``hold`` one edge after ``creq_seen`` falls leaves enough margin.
   * - ``NO_READ_HOLD``
     - channel side holds after its own reset
     - not caught (channel reset run, 2,590,296 states). Reading from the
       frozen pointers only sends lines that are sent again after the
       handshake, with the same data.
   * - ``REQ_IGNORES_RESET``
     - REQ waits for ``ch_reset_seen`` to fall
     - not caught with one line. A stale ``hack`` only makes the cache side
       loop through CLEARED while ``creq`` stays high.

The switches from ``HEAD_WRITE_SELECT`` to ``NO_MOVING_HOLD`` and
``NO_PICK_EXCLUSION`` were run on the cut of ``wbs_pipeline``, ``FLUSH_FIRST`` and ``DEMAND_FIRST`` on the cut
of ``wbs_pipeline_issue``, and the last four on ``wbs_messages.m`` when it
was written. The reset
handshake is therefore checked without a demonstration that a weaker rule
fails inside the cut.
