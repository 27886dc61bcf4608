Run r01: first synthesis and the descriptor count
=================================================

The first synthesis at the slow corner (RVT, LVT and SLVT cells, registers
kept one to one with the RTL) counted the partition and the top separately,
with the partition a black box at the top. The top held 33,555 cells (11,900
flops) against the specification's estimate of 17,000. The partition was then
synthesized at four sizes from the same RTL (commit ced0f69) to set
``DESCRIPTORS`` nearest the estimate of 24,000 cells per partition.

============= ================ ======= =========================
DESCRIPTORS   partition cells  flops   synthesis slack (ps)
============= ================ ======= =========================
32            22,842           8,150   -564
34            23,775           8,437   -654
36            24,677           8,620   -756
38            25,689           8,807   -708
============= ================ ======= =========================

``DESCRIPTORS`` is set to 34, which comes nearest (225 cells under). Above 32
the buffer of each channel is four ``fakeregfile_128x64`` macros (33.6 um
high, so a 2x2 block is 67.2 um), and the slot address is 7 bits wide. The
synthesis slack is the tool's own estimate before placement and is not used
to judge timing; run r02 gives the placed figure.

Not checked here: the count at the top after the rework of its data paths
(run r03), and hold.
