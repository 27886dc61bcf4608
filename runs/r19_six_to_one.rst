r19: a 6 to 1 strip with the 64x64 buffer macros, stopped at the last hold repair
==================================================================================

Run r16 made the strip longer at 34 descriptors and stopped on two causes:
``cache_clk`` insertion, and router violations at the pin edges of the
2x2 blocks of ``fakeregfile_128x64``, which stood 4.8 um taller than the
lower partitions. With 32 descriptors (run r18) each block is
``fakeregfile_64x64`` and 56.1 um high, so a partition about 62 um high
covers it. This run checked whether that alone makes a 6 to 1 strip
possible. It used the flow of run r18 with one change, in a build folder of
its own, at 4 threads for both levels::

  flow/wbs_channel/setup.tcl   set aspect_ratio 0.46

The partition became 132.4 by 62.1 um (r18: 116.2 by 70.5 um) at the same
utilization (58.0%). It routed without a violation, with +36.4 ps of setup at
SS and +10.2 ps of hold at FF after global route, 177.9 ps of ``cache_clk``
insertion at SS (r18: 170.8 ps), and its scan shift passed. The top became
661.6 by 110.4 um, 5.99 to 1, and placed with +103.4 ps of slack and no
overflow.

Results
-------

================================== ================== ==================
top                                r18                r19
================================== ================== ==================
outline (um)                       596.8 x 118.8      661.6 x 110.4
aspect                             5.02 to 1          5.99 to 1
tree stage, latest register (ps)   506.4              540.2
tree stage, partition pins (ps)    302.8 to 306.0     313.5 to 330.8
tree stage, balance target (ps)    470.6              494.0
setup after the tree stage (ps)    -171.8             -329.5
setup after global route (ps)      -23.3              -4.5
first detailed route, violations   0                  0
hold repair at FF, cells added     8,256              7,351
violations after that repair       0                  2,446
================================== ================== ==================

Figures are the flow's own at SS, on estimated parasitics up to global
route.

Cause
-----

The buffer edges routed cleanly this time, so the 67 um blocks were the
cause of r16's violations there. The insertion delay remains. The balance
target is the mean arrival of the gated trees, and it came 23.4 ps later,
because the trunk to the strip's centre and the arms of the H are longer.
The latest registers are those of the intake skids at the strip's centre
(up to 527.6 ps on the saved tree, 477 to 528 ps within the skids) and the
staging of ``u_buffer0`` and ``u_buffer1`` (up to 524.7 ps), all behind
clock gates. The arms of the H also came 17.3 ps apart at the partition
pins (r18: 3.2 ps). From the tree stage to the routed top, r15 added 62 ps,
which would bring this layout to about 600 ps against the limit of 595 ps.

The hold repair at FF (shift mode, 7,806 endpoints, the same repair that
adds 8,256 cells in r18) then left 2,446 router violations after three
repair rounds, along the ``ch0_`` port nets beneath ``u_channel0`` in the
eight rows of the south band, and the extraction refused the layout with 881
shorts (RCX-0577). The run was stopped there.

Not done
--------

No sign-off and no own check ran on this layout. The changes that the run
points to are a tap of its own for the gates at the strip's centre, trees
behind the gates balanced tighter than the 40 ps of the other trees, arms
of the H balanced against their loads, and a south band with room for the
hold buffers of the channel ports. Each of them needs a run of the whole
top, and the strip stays at 5.02 to 1 (pending row top_aspect).

.. image:: r19_six_to_one_route.png
   :width: 100%
