r19: 6 to 1 strips with the 64x64 buffer macros, routed but 25 ps over the insertion limit
==========================================================================================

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
pins (r18: 3.2 ps). From the tree stage to the routed top, r18 added 44.1 ps
(506.4 to 550.5 ps) and r15 added 62 ps, which would bring this layout to
about 584 to 602 ps against the limit of 595 ps. The second build below
measured 620.5 ps.

The hold repair at FF (shift mode, 7,806 endpoints, the same repair that
adds 8,256 cells in r18) then left 2,446 router violations after three
repair rounds, along the ``ch0_`` port nets beneath ``u_channel0`` in the
eight rows of the south band, and the extraction refused the layout with 881
shorts (RCX-0577). The run was stopped there.

Second build
------------

A second build gave the south band 16 rows instead of 8 and the partition an
aspect ratio of 0.44, to keep the strip at 6 to 1 with the taller band::

  flow/wbs_channel/setup.tcl   set aspect_ratio 0.44
  flow/wbs_top/setup.tcl       set south_rows 16

The partition became 135.3 by 60.8 um and the top 673.7 by 111.2 um, 6.06 to
1, with the grid of run r18. Every stage routed without a violation, the
hold repair at FF among them (8,761 cells), so the south band's rows were
the cause of the first build's violations. The own clock report on the
routed top then missed twice::

  top          SS   13929    536.6    620.5    577.9
  all          SS   43129    518.3    620.5 skew 102.2
  MISS cache_clk skew through the hierarchy 102.2 ps over 100.0
  MISS cache_clk insertion 620.5 ps over the limit of 595.0
  clock_report: SS, 2 misses

================================== ================== ==================
top, second build                  r18                r19
================================== ================== ==================
outline (um)                       596.8 x 118.8      673.7 x 111.2
tree stage, latest register (ps)   506.4              551.1
routed, latest sink (ps)           550.5              620.5
routed, partition pins (ps)        323.1 to 329.5     369.9 to 388.9
routed, skew (ps)                  82.4               102.2
setup after the last repair (ps)   0                  -7.4
================================== ================== ==================

From the tree stage to the routed top this layout added 69.4 ps, and the
partition pins came 46 to 59 ps later than in the shorter strip. A 6 to 1
strip with this band is therefore about 25 ps over the insertion limit.

Not done
--------

No sign-off ran on either build. What the runs point to is a faster
``cache_clk`` trunk and H (the pins came 46 to 59 ps later for 77 um more
strip), a tap of its own for the gates at the strip's centre, and trees
behind the gates balanced tighter than the 40 ps of the other trees. Each
needs a run of the whole top, and the strip stays at 5.02 to 1 (pending row
top_aspect).

The picture shows the routed top of the second build.

.. image:: r19_six_to_one_route.png
   :width: 100%
