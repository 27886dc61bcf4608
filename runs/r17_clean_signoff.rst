r17: the whole sign-off repeated on the landed commit, with the kept bad inputs
================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
38e5a17 into an empty build folder (03:25 to 05:27 UTC, -j 4, 8 threads for
the partition and 7 for the top). Since run r15 the flow and the RTL are
unchanged. The commits in between added the kept bad inputs of the own
checks (``make check-cases``), the partition's coverage and mutant checks in
continuous integration, the record of run r16 and documents.

::

  SIGNOFF PASS wbs_channel: 25 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN wbs_top (not signed off): 26 passed; open: power, ir;
    not applicable: lock, frozen, antenna, rebuilt, faults, record
  signoff: failed: not-passed-wbs_top

The clone stood in a folder where the sign-off command found no locked
limits to compare, so its lock check was not applicable there. The lock
check was then run alone on both levels from the working checkout of the
same commit (``--only lock``), and passed with 2 of 2 items at each level.

The final netlists and GDS of both levels have the same SHA-256 sums as
those of run r15, and every figure repeats: the 17 figures that ``--record``
wrote to ``runs/signoff.csv`` left the file unchanged, and the own checks
gave the same results (``cache_clk`` insertion 579.5 ps and skew 83.3 ps at
SS, 0 misses in every clock, floorplan, SLVT and hold-buffer report, flat
timing with no failing or untimed group at SS, TT and FF, 0 errors in the top
scan shift, and no unknown control output after reset).

``make check-cases`` then ran on this build at 4 threads in 6 minutes. All
twelve cases failed their checks as expected, eight layout cases and four
simulation cases.

The top stays SIGNOFF OPEN for the locked macro power entry alone, so
``make signoff`` fails, as it must while any level is not SIGNOFF PASS.
