.. ----------------------------------------------------------------------------
.. 08_density_trial.rst  Placement density trial for detailed routing
.. ----------------------------------------------------------------------------

==============================================
Run 08: Placement Density Trial
==============================================

1 Purpose
=========

Detailed routing of run 07 needed 70 minutes for its first pass and 112 for
its second, and its cells stood at 55 to 72% of the free area in most 10 um
tiles against an average of 55%. This trial asks whether a placement that
spreads the cells evenly makes detailed routing faster, and what it costs
in timing. Only the placer's target density was changed, from 0.60 to 0.52,
on the command line. The committed settings were not changed.

2 Commands
==========

The trial ran from an empty work folder with the inputs of commit 9902789,
through global routing on six threads, then detailed routing alone on eight
threads::

    make grt FLOW_WORK=<empty folder> NUM_CORES=6 PLACE_DENSITY=0.52
    make -f $FLOW_HOME/Makefile <flow.mk arguments> NUM_CORES=8 PLACE_DENSITY=0.52 do-5_2_route

The global placer raised the target to the least density it found feasible::

    [INFO GPL-1004] Minimum Feasible Density        0.5400 (cell_area / free_area)

3 Results
=========

The table compares the trial with run 07. Timing is read with the flow
constraints, setup at SS and hold at FF.

======================================== ================== ==================
Figure                                   Run 07 (0.60)      Run 08 (0.54)
======================================== ================== ==================
Placed setup WNS, ideal clocks           +21.0 ps           +33.6 ps
Placed cells, SLVT share                 46,751, 7.2%       46,970, 7.2%
Hold buffers after the tree              803                723
Setup / hold after the tree              +0.4 / +5.1 ps     +0.5 / +5.1 ps
Setup / hold at global route, before     -148.7 / -15.7 ps  -316.5 / -120.5 ps
repair
Setup / hold at global route, after      -14.7 / +10.0 ps   -58.5 / +0.6 ps
repair
Hold buffers added at global route       30                 984
Global route demand, all layers          948,626            1,083,177
M2 / M3 use                              47.5% / 47.0%      54.3% / 57.3%
======================================== ================== ==================

The even placement lowered the densest tiles from about 72% to 60 to 68%,
and the busiest tiles from about 1,680 to 1,600 signal pins. It also
lengthened the global routes by 15% (746,323 against 650,945 um), which
made timing at global routing much worse than the estimate after the tree,
so the repair there added 984 hold buffers and still left setup 58.5 ps
short.

Detailed routing of the trial ran on eight threads with nothing else of
size beside it. Its first pass was slower than that of run 07 at every mark
read, as the table shows, and it was stopped in that pass at the end of the
session.

============ ======================== ========================
First pass   Run 07 (0.60)            Run 08 (0.54)
============ ======================== ========================
20%          4 min 55 s, 0            6 min 2 s, 0
30%          7 min 37 s, 7,323        9 min 59 s, 7,590
40%          14 min 59 s, 7,323       19 min 13 s, 7,590
50%          18 min 29 s, 7,323       24 min 49 s, 7,590
============ ======================== ========================

Each cell gives the time and the violations counted so far. Spreading the
cells did not shorten detailed routing, and it cost 44 ps of setup at global
routing, so the committed density of 0.60 stays. The router's time goes
elsewhere than into the densest tiles, and where it goes has still to be
found (the violation report of a pass, by layer and kind, and the slowest
tenth of each pass).
