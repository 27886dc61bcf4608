r16: a 6 to 1 strip made longer instead of lower, stopped at detailed routing
==============================================================================

The three earlier outlines (runs r03, r04 and r09) kept the strip about
605 um wide and tried to lower it, which the north band's tracks for its 993
crossing nets did not allow. This run kept the band at 41.9 um and made the
strip longer. The partition was given an aspect ratio of 0.45 instead of
0.6 at the same utilization (58%), so it became 136.1 by 62.4 um instead of
118.2 by 71.8 um, and the top became 676.3 by 110.7 um (6.11 to 1). A 2x2
block of ``fakeregfile_128x64`` is 67.2 um high, taller than the new
partition, so each block stands on the core's lower edge and reaches 2.6 um
into the band. The run used the flow of commit d82e3d7 with these two
changes and nothing else, in a build folder of its own at the thread counts
of run r15 (8 for the partition, 7 for the top)::

  flow/wbs_channel/setup.tcl   set aspect_ratio 0.45
  flow/wbs_top/floorplan.tcl   set block_y [on_grids [expr {max($margin,
                                 $partition_y + ($partition_height - 2 * $sram_height) / 2)}] ...]

The partition routed without a violation, and its flow gave +37.1 ps of
setup at SS and +10.2 ps of hold at FF, 178.8 ps of ``cache_clk`` insertion
at SS (r15: 177.1 ps) and a hold-buffer share of 1.23%, and its scan shift
passed. The top placed with no overflow and +96.7 ps of slack. Its clock
tree stage and detailed route then failed.

Results
-------

================================== ================== ==================
top                                r15                r16
================================== ================== ==================
outline (um)                       604.6 x 120.2      676.3 x 110.7
aspect                             5.03 to 1          6.11 to 1
tree stage, latest register (ps)   517.3              559.0
tree stage, partition pins (ps)    306.2 to 310.1     333.0 to 335.9
tree stage, latest read clock (ps) 481.2              508.7
setup after the tree stage (ps)    -119.7             -284.3
setup after global route (ps)      -5.8               -562.7
gcell edges over the held capacity 9,138              13,111
detailed route, violations         3                  3,575
================================== ================== ==================

Figures are the flow's own at SS, on estimated parasitics up to global
route. Neither global route overflowed the full track capacity.

Cause
-----

``cache_clk`` enters at the west pin, and the trunk to ``u_channel3`` is
63 um longer. At the tree stage the partition pins came 27 ps later and the
latest register 42 ps later. From the tree stage to the routed top, r15
added 62 ps (517.3 to 579.5 ps), which would bring this layout to about
621 ps against the limit of 595 ps. The length of the strip is therefore
bounded by the insertion limit, as its height is bounded by the band.

The detailed router left 3,575 violations, 1,635 of them metal spacing on M4
and most of the rest end-of-line rules on M4, with 4 restarts in a row that
did not reduce them. Nearly all of them (3,167) lie on the pin edges of the
macro columns, near x = 157, 199, 490 and 530 um, over the full height of
the blocks, and 377 lie near x = 360 um over ``u_channel2``. A likely cause,
which was not examined further, is that the partition's 256 read data pins
now share an edge of 62.4 um instead of 71.8 um, against a macro block of
67.2 um that starts lower, so every wire between them jogs on M4.

The worst setup path after global route was functional, from
``u_channel3/scan_out[2]`` to the lockup latch ``scan_lockup_2_6``, which ends
chain 2 at the west end. The wire crosses the strip through 14 BUFx2
buffers (1.40 ns). In r15 the same latch also stands at the west end.

Outcome
-------

The run was stopped at its first repair stage, where the extraction refused
the layout (``RCX-0577``, 481 faults). Nothing of it was merged: the outline
of r15 stands, and the 6 to 1 outline stays a miss with its four attempts in
the pending list. A longer strip would need a ``cache_clk`` tree about
30 ps faster and a buffer edge laid out for a low partition, and a lower
one a band with fewer nets, which the architecture does not give. The
partition's whole sign-off and the top's were not run on this layout.

The picture is the flow's placement picture of this run
(``build/wbs_top/place.png``), reduced with ``convert -resize 30% -colors 16``.

.. image:: r16_wide_strip_place.png
   :alt: placed top of run r16, 676.3 by 110.7 um
