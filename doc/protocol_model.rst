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
included, fails the target. Every run proves liveness, so a search that is
cut short never reports a pass.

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
later. A line whose two beats are in the line register is still sent, but a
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
     - 24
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
free: a line whose beat 1 is accepted on either port, a lookup, bank idle,
the carry of the flush accumulator, and whether the link sends the oldest
whole line in the FIFO. The model holds, as built:

* the intake with its skid lines, acceptance order, registered hold rule,
  request spacing, credits with their registered returns, and tie
  alternation,
* the staging of three lines with the head removed when ``in_commit`` is
  registered and the write index advanced by each beat 1 write,
* the request register, merge search with the pick exclusion, allocation of
  the registered lowest free entry (which takes every request's address),
  the two buffer writes, commit with supersede and the credit returns,
* the registered pick and issue, the superseding mask, the age matrix, the
  pending flag and its hold after departure,
* the lookup at the top (E0 to E1, a top match wins) and in the partition
  (E1 to E2), the read port with the two lookup reads ahead of the drain, and
  the answer at E4 and E5,
* the drain, the issue order queue, the room count, and free at departure.

The size is 2 descriptors, 2 addresses (each its own bank), a crossing FIFO
of 2 lines, one skid line per port, and 3 lines accepted per run. The
pending hold is 2 cycles instead of 16, and the accumulator is replaced by
its free carry. The model leaves out resets (the message model covers
them), the second skid slot of each port, a second lookup in flight, the
link side beyond its sent pointer, and the release of reverted shadowed
lines, which happens only after a reset.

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
       line, no allocation may take a valid entry, and a commit may drop at
       most one descriptor.
   * - data
     - The lookup answer is the newest line whose beat 1 was accepted at or
       before E0, both beats of one copy, from the top, the buffer or
       memory. The staging may not hold two lines that one lookup matches.
       When the block is empty, memory holds the newest copy of every
       address.
   * - order
     - The controller never receives a copy older than the one it holds, a
       torn line, beat 1 without beat 0, or beats out of order.
   * - deadlock
     - From every reachable state a state is reachable in which every
       accepted line has left and both resets are off (Rumur liveness).
   * - messages
     - A commit with empty staging, a credit returned twice, a departure of
       a line that was not drained, a FIFO word overwritten before it was
       sent, and a read of an unwritten word are errors.

After a cache reset the data checks of an address are suspended until a new
line of that address is accepted, because the block may drop what it held.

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
     - 65 s
     - no error, liveness proved
   * - ``wbs_messages_cache_reset``
     - 573,120
     - 45 s
     - no error, liveness proved
   * - ``wbs_messages_channel_reset``
     - 1,710,900
     - 162 s
     - no error, liveness proved
   * - ``wbs_pipeline``
     - 1,262,679
     - 243 s
     - no error, liveness proved

The pipeline run takes most of its time in the liveness proof and is the
closest to the limit.

Rules decided while writing the models
--------------------------------------

#. The write data of the buffer is selected by a staging write index that
   moves when beat 1 of its entry has been written, not by the head. The RTL
   does this.
#. The sent pointer that crosses to the cache side moves when beat 1 of a
   line is sent, and a line that the link holds whole when the read pointers
   are cleared is sent without moving it. The RTL does both.
#. The controller counts a credit as used from the start of the line, and a
   channel reset makes it discard a beat 0 that has no beat 1.
#. A lookup that matches two staged lines returns their OR. The hold rule
   is what keeps staging to one line per address, so the model treats two
   matches as an error rather than as an answer.

Counterexamples
---------------

The RTL gives no counterexample in any run. Each trace below was found by
the pipeline model with one rule of the RTL removed, and shows why the rule
is there. Edges are numbered from the first input.

Write data from the staging head (``HEAD_WRITE_SELECT``)
  Edge 1 accepts line A (address 0) on the demand port and line B (address
  1) on the flush port. A is granted at edge 2 and B at edge 4. B decides at
  edge 6, where A commits, and the top removes A from staging only at edge
  7. Beat 0 of B is written at the falling edge after edge 6 from the head,
  which is still A. Directed case ``staging_write_index``: two lines of
  different addresses granted two cycles apart to one channel, then a
  lookup of the second after its commit and its drain on the link, both of
  which must return the second line whole.

Hold rule dropped (``NO_HOLD_RULE``)
  Edge 1 accepts two lines of address 0, one on each port. The flush line is
  granted at edge 2 and the demand line at edge 4, the first edge that the
  request spacing allows, so staging holds both. A lookup of address 0
  accepted at edge 4 matches both staged lines, and the snapshot is their
  OR. Directed
  case ``hold_rule_lookup``: both ports accept one address at one edge,
  with lookups of that address at every cycle until the second line has
  committed.

Merge into a picked descriptor (``NO_PICK_EXCLUSION``)
  Line A of address 0 is committed in descriptor 0. A second line of the
  address decides at the edge where descriptor 0, picked at the edge before,
  issues. The merge writes its beats into a slot that is being drained, and
  the link may send a mixed line. Directed case ``merge_against_issue``:
  the bank of a queued line turns idle at every offset around a merge of its
  address (the ``merge_issue`` run of the testbench).

Merging flag dropped (``NO_MERGING_FLAG``)
  The merge is decided, the bank turns idle, and the descriptor issues
  between the decision and the write of beat 1. Directed case
  ``merge_during_write``: the bank turns idle in each of the three cycles
  between the decision of a merge and its commit (also part of
  ``merge_issue``).

Drain ahead of a lookup (``NO_LOOKUP_FIRST``)
  A lookup hit and a drain read want the read port in the same cycle. The
  drain loses its beat, and the link receives beat 1 where beat 0 was due.
  Directed case ``lookup_during_drain``: lookup hits on a channel whose drain
  is busy, at each cycle of the drain of one line (part of
  ``lookup_races``).

For the reset handshake the directed cases are ``cache_reset_after_done``
(a cache reset asserted one, two and three cycles after the handshake
reaches DONE, with lines written right after) and
``channel_reset_in_handshake`` (a channel reset asserted in each cycle from
REQ to the first cycle of RUN of a cache reset handshake). They cover the
two traces of the earlier rules and the window that the cut leaves out.

Breaking the models
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - switch
     - rule removed
     - result
   * - ``HEAD_WRITE_SELECT``
     - staging write index
     - "slot written with data of another line" (14,235 states)
   * - ``NO_HOLD_RULE``
     - intake hold rule
     - "lookup merges two staged lines" (356 states)
   * - ``NO_PICK_EXCLUSION``
     - a picked descriptor is not merged into
     - "slot written by a request that does not own it" (2,580 states)
   * - ``NO_MERGING_FLAG``
     - merging flag from decision to commit
     - "slot written by a request that does not own it" (797 states)
   * - ``NO_LOOKUP_FIRST``
     - lookup reads ahead of the drain
     - "link beats out of order" (1,079 states)
   * - ``NO_SUPERSEDE_MASK``
     - no pick of a line being superseded
     - not caught. Without resets the line to be superseded is always
       issued or merging, so the mask never acts.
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

The first six switches were run on ``wbs_pipeline.m`` and the last four on
``wbs_messages.m``. The reset handshake is therefore checked without a
demonstration that a weaker rule fails inside the cut.
