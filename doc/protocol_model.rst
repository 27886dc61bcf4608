Protocol model
==============

The ordering rules of the partition are checked in Murphi with the Rumur
model checker. The model ``model/wbs_messages.m`` follows the messages between
the intake at the top, the descriptor table and scheduler of one partition,
the crossing FIFO, the channel side of the link and the controller. Every
component takes one step at a time in any order, so every interleaving of
messages is explored. A message that arrives in a state that does not expect
it stops the check with an error.

``make model`` builds and runs it outside CI. It passes the model through the
C preprocessor, so a ``-D`` switch in ``MODEL_DEFINES`` selects one of the
broken variants listed below, and ``MODEL_TIME_LIMIT`` (seconds, default 300)
bounds each run. A run that ends without "No error found" fails, a time-out
included.

Size
----

The model is placed at the smallest size at which requests collide.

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
     - 2 lines
   * - skid buffer per port
     - 1 line
     - 1 line
   * - link credits
     - 1
     - 32

Data is not stored as values. Each accepted line of an address gets the next
version number of that address, and the versions in a state are renumbered
densely after every step, so equal histories give equal states. Fields of
idle entries are undefined, and a read of an undefined field is an error, so a
read of a free slot or an empty FIFO word is caught without a separate check.

What it checks
--------------

.. list-table::
   :header-rows: 1

   * - property
     - form in the model
   * - ownership
     - at most one valid, committed, not shadowed descriptor per address (an
       invariant), and every buffer write comes from the request that owns the
       slot with the data of its own line (assertion at the write)
   * - data
     - in every state the lookup answer of every address (top skid buffers,
       then staging, then the one matching descriptor, else memory) is the
       newest accepted version and the two beats of a hit agree; when the
       block is empty, memory holds the newest version of every address
   * - order
     - the link never sends a version older than the one memory holds, and
       never sends a line whose two beats differ
   * - deadlock
     - from every reachable state a state is reachable in which every
       accepted line has left and the cache side runs (Rumur liveness), with
       the controller free to give credits and to idle the bank
   * - messages
     - a commit with empty staging, a credit returned twice, a departure of a
       line that was never drained, a read pointer ahead of the write pointer
       and a link read of an unwritten FIFO word are errors

A lookup is checked as an invariant in every state instead of as a request,
because in this model it is atomic. Its timing against the drain and the
buffer writes is a cycle question (see Not covered).

Rules decided while writing it
------------------------------

The following points were open or loose in the design rules and are fixed in
the model. The RTL must follow them.

#. The write data of the buffer is selected by a staging write index, not by
   the staging head. The index moves to the next entry when beat 1 of the
   current entry has been written. The head still leaves staging when the
   top registers ``in_commit``, so lookups see the line until then.
#. The read pointer that the cache side synchronizes advances when a line is
   sent on the link, not when its beats enter the line register. Otherwise a
   descriptor is freed while its line still waits for a link credit, a lookup
   misses it, and a channel reset at that moment loses it.
#. When the channel side clears its read pointer for a cache-side request
   while a whole line is in its line register, that line is still sent but
   does not move the cleared read pointer.
#. ``hack`` and the channel reset state are sent to the cache side from one
   pair of ``ch_clk`` registers and are taken there only after two equal
   consecutive samples, so the cache side never sees one without the other.
#. The cache-side FSM goes from DONE back to REQ when it sees the channel
   reset state, and goes from DONE to RUN only when ``hack`` is low and the
   channel reset state is off. A ``hack`` that falls because of a channel
   reset is not an acknowledge.
#. A cache reset moves the FSM to REQ from RUN and REQ only. In CLEARED it
   stays, and in DONE with ``hack`` still high it first waits for ``hack``
   to fall. Otherwise the stale ``hack`` of the previous handshake is taken
   as the acknowledge of the new request.
#. CLEARED is left only when ``hack`` is seen high after the last channel
   reset (in addition to the three-cycle dwell and both resets off).
#. A ``hack`` seen high while the cache side runs starts a new handshake
   (RUN to REQ). It comes from a channel side that was reset and answered a
   stale ``creq``.
#. After its own reset the channel side does not read the FIFO until it has
   completed one handshake.
#. The three-cycle dwell in CLEARED is taken to cover both pointer
   synchronizers, so the model leaves CLEARED only when each side sees the
   cleared pointer of the other.

Counterexamples
---------------

Write data taken from the staging head
  The design rule selects the macro write data from the staging head, but the
  head leaves staging one edge after the partition registers ``in_commit``.
  Two requests two cycles apart then collide: request B is decided at the
  edge where A commits (B.T2 = A.T4), its beat 0 is written at the falling
  edge after it, and the head still holds A. Slot B receives beat 0 of A and
  beat 1 of B. Directed test:

  #. Line A (address 0) is accepted on the flush port and line B (address 1)
     on the demand port, with credits available.
  #. A is granted at edge t and B at edge t+2.
  #. A lookup of address 1 is sent after the top has seen the commit of B,
     and the drain of B is observed on the link.
  #. Both must return the two beats of B. With head selection beat 0 is A.

  The model reports "slot written with data of another line" after: accept
  A, grant A, accept B, grant B, decide A, write A beat 0, write A beat 1,
  commit A, decide B, write B beat 0 (the top has not yet seen the commit of
  A).

Stale acknowledge after a cache reset
  Trace: handshake completes (CLEARED, DONE), the channel side sees ``creq``
  low and drops ``hack``, a cache reset is asserted before the cache side
  has seen ``hack`` fall, the FSM is reset to REQ, sees the old ``hack`` high
  and enters CLEARED at once, clears its write pointer and returns to RUN.
  The channel side then sees the short ``creq`` pulse, clears its read
  pointer while new lines are in the FIFO and acknowledges in RUN. Fixed by
  rule 6. Directed test: cache reset asserted one to three ``cache_clk``
  cycles after a completed handshake, with the FIFO written right after.

Channel reset during DONE
  Trace: the cache side is in DONE, a channel reset drops ``hack``, the cache
  side takes that as the end of the handshake and runs, issues and writes a
  line, while the channel side (after its reset) answers the ``creq`` that it
  last saw and then reads with a write pointer that the cache side clears a
  moment later. The link reads an unwritten FIFO word. Fixed by rules 4, 5,
  8 and 9. Directed test: channel reset asserted in each cycle of the
  CLEARED and DONE window of a cache reset handshake.

Breaking the model
------------------

Each property was shown to be live by a variant that drops one rule of the
design. Every variant below but one fails, which shows that the check that catches
it is reachable.

.. list-table::
   :header-rows: 1

   * - switch
     - rule dropped
     - failing check
   * - ``HEAD_WRITE_SELECT``
     - write index (rule 1)
     - "slot written with data of another line" (1,518 states)
   * - ``NO_MERGING_FLAG``
     - merging flag set at the decision
     - "slot written by a request that does not own it" (1,259 states)
   * - ``NO_HOLD_RULE``
     - intake hold rule
     - no failure within 90 s, see Not covered
   * - ``NO_PORT_ORDER``
     - same-address lines of the two ports in acceptance order
     - "lookup returns the newest whole copy" (25 states)
   * - ``NO_SUPERSEDE``
     - supersede at commit
     - "one live descriptor per address" (7,534 states)
   * - ``FSM_RESET_TO_REQ``, ``DONE_IGNORES_RESET``, ``NO_ACK_AT_DONE``,
       ``NO_HACK_RESTART``, ``NO_LINK_WAIT``
     - reset handshake rules 5 to 9
     - found the traces under Counterexamples while the rules were being
       added; not rerun one by one against the final model

Results
-------

Runs use four threads of the checker.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - verdict
   * - traffic (``NO_RESETS``)
     - 5,440,604
     - 181 s
     - no error, all properties including liveness
   * - traffic and both resets
     - 26.6 million explored
     - 417 s
     - no error before the time limit, not complete

The run with resets exceeds five minutes and is not yet cut down, so
``make model`` fails on it at the default limit. Until it is, its result is
a bounded search only and the reset handshake rules above are not proved.

Not covered
-----------

The model leaves out the following.

* Cycle timing. The request pipeline, the lookup stages E0 to E8 and the
  read-port pre-emption of the drain are not modelled cycle by cycle. The
  write-select fault above was found at message level only.
* The class interleave by the flush rate. When both classes have an eligible
  descriptor either may be issued, which covers every accumulator value.
* The pending hold timer. Pending clears at any time after the departure,
  which covers every hold length, and the controller contract on bank idle
  is not checked.
* More than one bank and more than one channel. Channels share nothing but
  the intake ports.
* The read-latency report and the register file.
* A line is sent on the link as one step, so a channel reset between its two
  beats is not explored.
* Two requests in the partition at once. The model decides, writes and
  commits one request before taking the next, so the overlap that the
  intake hold rule guards against is not reached, and dropping that rule is
  not caught here.
* Lines lost by a cache reset. After a cache reset the data checks of an
  address are suspended until a new line of that address is accepted,
  because the block is allowed to drop what it held.
