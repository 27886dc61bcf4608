Runs
====

One row a run that decided something; each has its record beside this file.
Slack is at the slow corner (SS) in functional mode unless the row says
otherwise. Placement rows use estimated parasitics and ideal clocks; routed
rows use extracted parasitics and propagated clocks.

===== =========== =================== ========== ============ ============= ========== ========= ==============
run   level       stage reached       WNS (ps)   TNS (ps)     hold WNS (ps) overflow   DRC       cell area um2
===== =========== =================== ========== ============ ============= ========== ========= ==============
r01   both        synthesis           n/a        n/a          n/a           n/a        n/a       4,069 (part.)
r02   wbs_channel placement           +54.3      0            not judged    not run    not run   4,810
r03   wbs_top     placement           -910.1     -316,555     not judged    0          not run   7,134
r04   wbs_top     placement           -243.5     -35,486      not judged    30,996     not run   7,860
r05   wbs_top     placement           +104.2     0            not judged    0          not run   7,870
r06   wbs_channel GDS                 +82        0            +9 (FF)       0          0         5,014
r07   wbs_channel whole sign-off      +85.6      0            +7.8          0          0         5,055
r08   wbs_top     detailed route      -199.0     n/a          +4.0          0          4,076     n/a
r09   wbs_channel whole sign-off      +85.6      0            +7.8          0          0         5,055
r09   wbs_top     sign-off, fails     -9.5       -9.5         +23.2 flat    0          0 / 140   11,028
r10   wbs_top     sign-off, fails     met        0            +1.2          0          0 / 55    11,157
r11   wbs_top     partial sign-off    -14.0      -55.6        -4.8          0          0 / n/r   n/r
r12   wbs_channel whole sign-off      +85.6      0            +7.8          0          0         5,055
r12   wbs_top     sign-off, fails     +13.3      0            +1.1          0          0 / 0     11,591
r13   wbs_top     sign-off, open      +12.7      0            +3.3          0          0 / 0     11,591
r14   wbs_channel whole sign-off      +85.6      0            +7.8          0          0         5,055
r14   wbs_top     sign-off, open      +12.7      0            +3.3          0          0 / 0     11,591
r14   wbs_top     SLVT clock, fails   -6.2       n/r          +20.2 (TT)    15 / 9     0 / n/r   n/r
r15   wbs_channel whole sign-off      +85.6      0            +7.8          0          0         5,055
r15   wbs_top     sign-off, open      +11.3      0            +2.1          0          0 / 0     11,412
r16   wbs_channel GDS, 0.45 aspect    +37.1      0            +10.2 (FF)    0          0         n/r
r16   wbs_top     detailed route      -562.7     -13,454.0    +10.5 (FF)    0          3,575     n/r
r17   wbs_channel whole sign-off      +85.6      0            +7.8          0          0         5,055
r17   wbs_top     sign-off, open      +11.3      0            +2.1          0          0 / 0     11,412
r18   wbs_channel sign-off, fails     +82.6      0            +10.0         0          0         4,849
r18   wbs_top     sign-off, fails     0 (latch)  0            +10.1         0          0 / 0     11,093
r19   wbs_top     route, 6.06 to 1    -7.4       n/r          +42.3         0          0         n/r
r20   wbs_channel whole sign-off      +82.6      0            +10.0         0          0         4,849
r20   wbs_top     whole sign-off      0 (latch)  0            +11.9         0          0 / 0     11,178
r21   wbs_channel whole sign-off      +84.1      0            +8.2          0          0         4,884
r21   wbs_top     sign-off, fails     0 (latch)  0            +4.9          0          0 / 0     11,033
r22   wbs_top     partial sign-off    0          n/r          +28.1 (FF)    0          0         n/r
r23   wbs_channel whole sign-off      +84.1      0            +8.2          0          0         4,884
r23   wbs_top     sign-off, fails     0 (latch)  0            -17.6 (FF)    0          0         n/r
r24   wbs_channel whole sign-off      +84.1      0            +8.2          0          0         4,884
r24   wbs_top     whole sign-off      0 (latch)  0            +14.5         0          0 / 0     11,613
r25   wbs_top     partial sign-off    0 (latch)  0            +16.9         0          0 / n/r   n/r
r26   wbs_channel whole sign-off      +72.9      0            +8.1          0          0         4,848
r26   wbs_top     whole sign-off      0 (latch)  0            +16.9         0          0 / 0     11,301
r27   wbs_channel whole sign-off      +72.9      0            +8.1          0          0         4,848
r27   wbs_top     whole sign-off      0 (latch)  0            +16.9         0          0 / 0     11,301
===== =========== =================== ========== ============ ============= ========== ========= ==============

The whole sign-off's main figures are in ``signoff.csv``, written by the
sign-off command with ``--record``.

In the DRC column of r09, the first figure is the router's count and the
second the sign-off deck's.

In r10 to r13 the top's slack and hold are the sign-off command's, on
extracted parasitics with the partition by its views. The r11 row comes from
runs of the sign-off command limited to some checks (n/r: not run).

In r13 the top's verdict leaves only power and IR drop open, which the
locked limits keep from being judged; its setup figure counts flip-flop
ends, read from the sign-off's parasitics by the layout tool's timer, and the
lockup latches borrow within their limit.

The r14 rows of the two sign-offs come from ``make signoff`` on a clean
checkout and repeat the figures of r12 (partition) and r13 (top). The
third r14 row is the SLVT clock trial's second build, which stopped in its
fast-corner repair when the global route overflowed (most overflowing
tracks on one edge, horizontal / vertical). Its slack is after the first
repair at SS and its hold after the second at TT, by the layout tool.

The r15 rows come from ``make signoff`` on a clean checkout into an empty
build folder, after the top's clock cells were made SLVT and the macros'
read clocks were moved ahead of the register trees' delay buffers. The
top's slack counts flip-flop ends, as in r13.

The r16 rows are the longer 6 to 1 strip (676.3 by 110.7 um), by the flow's
own reports: the partition after routing, and the top after global route,
whose detailed route left 3,575 violations and whose first repair stage
stopped. Neither level's sign-off was run on it, and nothing of it was
merged.

The r17 rows repeat ``make signoff`` on a clean checkout of the landed
commit, with the same netlists, GDS and figures as r15.

The r18 rows are the first sign-offs at 32 descriptors, in a working build
folder. The partition failed only the record of its old figures, and the
top failed power and the level check on their stale pending row and record,
and static IR drop (3.57% on VDD), which the top grid's denser M8 and M9
straps then brought to 2.44%.

The r19 row is the second 6 to 1 build (673.7 by 111.2 um), by the flow's
own reports after its last repair at SS, with hold at SS. Its own clock
report missed ``cache_clk`` insertion (620.5 ps) and skew (102.2 ps), and
no sign-off ran on it.

The r20 rows come from ``make signoff`` on a clean checkout of commit
406ddfa, with SIGNOFF PASS at both levels. The top's setup figure is the
sign-off's own, where the lockup latches borrow within their limit, and its
hold figure is shift mode at FF.

The r21 rows come from ``make signoff`` on a clean checkout of commit
c3db7cf, a 6 to 1 strip (673.7 by 111.2 um) with a repeater halfway along
each arm of the ``cache_clk`` H. The top met its clock limits (544.2 ps,
45.5 ps of skew) and failed static IR drop (3.66%), slew (four pins) and
one crossing. Nothing of it was merged.

The r22 row is commit d7b003a in a working build folder, by the flow's own
reports after its last repair, with hold at FF. Only the sign-off's
crossings, electrical and ir checks ran on it; the first two passed, and
IR drop failed (2.62%). With twice the buffer macros' M5 straps (commit
2f6b449) the ir check alone passed at 2.36%. Nothing of it was merged.

The r23 rows come from ``make signoff`` on a clean checkout of commit
2f6b449, the 6 to 1 strip with the fixes of r22. Static IR drop passed at
2.36%, and the top missed hold at FF at two intake inputs. Nothing of it
was merged.

The r24 rows come from ``make signoff`` on a clean checkout of commit
d447bcd, the 6 to 1 strip of r23 with a last fast-corner round that puts
its hold cells on the failing paths' own branches, with SIGNOFF PASS at
both levels. The top's setup figure is the sign-off's own, where the lockup
latches borrow within their limit, and its hold figure is shift mode at FF.

The r25 row is the last of the working builds of the mended register file
and link, by the sign-off's slack and electrical checks alone. The flow
there stopped once on a dont-touch clock gate, and the top missed setup at
SS by 25.3 ps and slew on one pin before the repair fixes. Nothing of it
was merged.

The r26 rows come from ``make signoff`` on a clean checkout of commit
52b1bab, the 6 to 1 strip with the mended register file and link, with
SIGNOFF PASS at both levels. The top's setup figure is the sign-off's own,
where the lockup latches borrow within their limit, and its hold figure is
shift mode at FF.

The r27 rows come from ``make signoff`` on a clean checkout of commit
ce31080, the RTL and layout of r26 with the testbench's newer checks, with
SIGNOFF PASS at both levels and the same layout figures as r26.
