Release 1.3: the counter clear in the RTL, and spare cells
==========================================================

Release 1.3 is the next base of the block. The counter clear, which release 1.2 added as an ECO, is part of the RTL,
and the layout carries spare cells for a metal-only fix after the masks are made (specification, Counter clear and
Spare cells). This record covers the first synthesis of the folded RTL, the trial of the spare-cell stage at
placement and global route, and the release run.

Synthesis of the folded RTL
---------------------------

The synthesis of the folded RTL (variant ``fold`` in the working build) gave 85,944 cells and 11,501.1 um2, against
86,043 cells and 11,506 um2 for release 1.1, and the floorplan check read::

    utilization: 52.9% (floorplan; target 53% at the floorplan)
    floorplan_check: floorplan passed

The clear is a term of the counters' synchronous reset, so no cell had to be recovered. The release 1.2 run's own
synthesis of the patched RTL (``counter_clear_rtl``) had given the same 85,944 cells. The 86,537 cells that the
release 1.2 README and the plan give for the patched RTL are sign-off's ``synth_cells`` of the release 1.2 ECO, which
counted its spliced equivalence reference (the base synthesis with the changed registers' logic added), not a
synthesis of the patched RTL.

Spare-cell trial
----------------

The trial ran the flow of the folded RTL to global route at 12 threads in the working build, with the spare-cell
stage between the scan chains and the clock tree. A first version of the stage was reviewed (design review, R13-1
to R13-7) on the release 1.2 placement, and the trial below used the revised stage. Release 1.2's base, built by the
same scripts without spares, is the reference; its figures come from its own databases, timed by the same scripts.

The stage placed 33 clusters in 14 s::

    33 clusters (15 south, 18 north), 845 cells, 85.1 um2; flops: core 14 pkt 30
    72941 standard cells below the macro row lie within 38.8 um of a cluster, 95% of them within 21.0 um
    10375 standard cells in the macro row's channels lie within 65.6 um of a cluster, 95% of them within 47.5 um

Four grid points took no cluster, having too little logic within 16 um (5, 13, 94 and 63 cells at the west and east
ends). Legalization kept every cluster within 7.3 by 2.4 um, and ``spare_check`` passed on the placed database.

================================================ ================== =====================
Figure                                           Release 1.2 base   Trial with spares
================================================ ================== =====================
cells at synthesis                               86,043             85,944
starting utilization                             52.9%              52.9%
hold endpoints and buffers at the clock tree     1,510, 3,229       1,618, 3,600
hold endpoints and buffers at global route       199, 245           261, 394
global route overflow                            0                  0
global route usage, M2 / total                   43.45% / 25.71%    44.20% / 25.88%
global route wire                                884,685 um         896,548 um
setup WNS at SS, func and capture                +14.4 ps           +12.4 ps
hold WNS at SS, func and capture / shift         +36.3 / +7.9 ps    +32.0 / +18.4 ps
``core_clk`` skew, insertion (SS, func)          70.9, 290.9 ps     59.6, 293.2 ps
``pkt_clk`` skew, insertion (SS, func)           37.2, 297.0 ps     37.6, 298.7 ps
clock sinks, ``core_clk`` / ``pkt_clk``          5,706 / 9,432      5,720 / 9,462
================================================ ================== =====================

Timing is that of ``flow/place_timing.tcl`` at global route, and the clock figures those of
``scripts/clock_tree.tcl`` with placement estimates, so both are earlier than sign-off's extracted figures. The
core tree's skew fell, because its earliest sinks, the descriptor FIFO's words, are no longer the reference. The
spare flops joined the trees as ordinary sinks (14 on ``core_clk``, 30 on ``pkt_clk``) without stretching either.

The trial needed 371 more hold buffers after the clock tree and 149 more at global route than release 1.2's base.
The spare cells add no hold path, since their inputs are tied, so the difference comes from the placement, which
the legalization of the clusters and the new synthesis both move. It was not traced further. The routing demand rose
by 0.17 points, and no layer came near overflow.

The first version of the stage was also tried through global route on the folded RTL. The reviewer's clock tree
of it showed the dispatcher's core spare flop at 62.4 ps of clock pin slew at TT (R13-3), and the stage was
revised before this trial.

The post-route sequence (hold repair to 10 ps, full reroute, fix-up, shift-mode threshold swaps) was not run as a
separate trial. It is the sequence that release 1.2 ran on its ECO, where it gave +10.1 ps in func and capture and
+6.7 ps in shift at FF, and its first run on the new base is the release run below.

.. image:: rsp_spares_trial.png

The picture is the trial's database at global route, with each spare cluster drawn as a black square of 4 um.
