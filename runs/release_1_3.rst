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

First release run: stopped at the post-route repair
---------------------------------------------------

A fresh clone of e187ea2, with an empty ``build/`` linked under ``/var/cache`` and the locked limits beside it, ran
``make signoff SIGNOFF_ARGS=--record`` from 07:22 at the Makefile's 12 threads. Every stage to the filled layout
passed, and each gave the trial's figures where the trial reached it:

============= ======== ====================================================
Stage         Time (s) Note
============= ======== ====================================================
synthesis     206      85,944 cells
floorplan     96       52.9%
global place  432
place         145
scan          6        16 chains
spares        14       33 clusters, 845 cells, 85.1 um2
clock tree    315
global route  498      0 overflow, 394 hold buffers, 896,548 um
route         2,611    0 violations
fill          36
============= ======== ====================================================

The post-route repair stopped in its first repair command::

    eco: before  setup WNS   -18.0 ps TNS     -25.6 ps  hold WNS   -7.8 ps TNS    -25.7 ps  slew 5  capacitance 0  fanout 0
    eco: clock leaf clkbuf_leaf_112_core_clock_regs (BUFx8_ASAP7_75t_SL) reaches 84.6 ps at TT
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 72 EST-0104

The routed layout had a clock leaf over the 60 ps target at TT, the first since release 1.0, and ``flow/eco.tcl``
swapped it to BUFx16f by odb after the parasitics had been estimated. Three OpenROAD runs on the filled database
repeated the script up to ``repair_design``: it failed as in the run, failed with every ``dont_touch`` taken off
the spare cells, and passed with the swap left out. The fix (8586c8b) removes the fillers, records the netlist and
swaps the leaves before the estimate, so the leaves still count as resized and their nets are routed again. On the
same database the repairs then ran to ``setup WNS 33.1 ps and hold WNS 10.0 ps by the repairs' estimate`` with 168
cells added and the leaf resized.

The -18.0 ps path runs from ``u_ctx_pipe/qpn2[9]`` to ``u_ctx_pipe/prepared_read3[30]``, the forwarding loop, with
its launch clock 40 ps later than its capture clock. Release 1.2's base started its repair at +19.7 ps.

Resumed run
-----------

The same clone was brought to 8586c8b and ``make signoff SIGNOFF_ARGS=--record`` ran again. Every stage to the
filled layout kept its database (content stamps), and the post-route repair ran in 3,207 s::

    eco: before  setup WNS   -18.0 ps TNS     -25.6 ps  hold WNS   -7.8 ps TNS    -40.7 ps  slew 5  capacitance 0  fanout 0
    eco: 168 cells added, 1 resized, 0 removed
    eco: removed the wires of 88730 routed data nets; 1150 clock nets keep theirs
    eco: router violations 0 after the full route
    eco: after   setup WNS    44.3 ps TNS       0.0 ps  hold WNS   -9.0 ps TNS    -54.1 ps  slew 0  capacitance 0  fanout 0

The full route took hold from the repair's estimated +10.0 ps to -9.0 ps at FF, on the write data of
``ctx_ram_b3_m0`` (its clock 107 ps later than the launching flop's). The fix-up repairs hold to a margin and
routes only the nets that it changes; with its 4 ps margin, func and capture would have ended between 0 and 6 ps at
FF, under the 6 ps that the block keeps for a flat top. The fix-up was stopped while it read its libraries, its
hold margin raised to 8 ps (4b6531a), and the run started again in the same clone from the fix-up.

The fix-up then ran in 1,542 s. Its repair added 60 hold buffers on 120 nets, and their route converged in four
passes (200, 144, 144, 0 violations)::

    eco: fixup_before setup WNS    44.3 ps TNS       0.0 ps  hold WNS   -9.0 ps TNS    -54.1 ps  slew 0  capacitance 0  fanout 0
    eco: 60 cells added, 0 resized, 0 removed
    eco: fixup_after setup WNS    44.2 ps TNS       0.0 ps  hold WNS    8.1 ps TNS      0.0 ps  slew 0  capacitance 0  fanout 0

The shift-mode hold stage found nothing to swap (``shift mode at FF: worst hold 8.09 ps before, margin 7.0 ps``).
The final report took 331 s and the GDS 96 s. Sign-off ended::

    PASS  slack        54 of 54 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 985 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed but the clock tree check, which failed in all nine mode and corner pairs on ``core_clk``::

    ss   shift    core_clk clock scan_clk  sinks  5720 flops 10 macros  skew  101.6 ps  insertion  355.1 ps  (min  253.5)  clock pin slew  38.8 ps  FAIL
         earliest u_regs/core_counter[5][25]$_SDFFCE_PN0P_/CLK, latest u_ctx_pipe/ctx_ram_b3_m1/u_ram/clk

``make signoff`` therefore ended ``EXIT 2``. The spare check and its broken copies passed (33 clusters, 845 cells,
85.10 um2, 14 spare flops on ``core_clk`` and 30 on ``pkt_clk``), as did the cell count, the floorplan checks
(52.9% at the start, 54.8% final), the SLVT share (7.1%), the OCC pulses, the scan flush of all 16 chains, the
four-state reset, the FIFO bypass and both proofs. The figures are sign-off's and the own checks'; the SRAM paths
and the power are estimates.

=========================================== ======================== ===============
Figure                                      Release 1.2 (ECO layout) Release 1.3
=========================================== ======================== ===============
cells (placed)                              88,413                   89,902
standard-cell area (um2)                    12,811.5                 12,947.8
final utilization                           54.39%                   54.76%
final utilization without the spares        54.39%                   54.53%
spare cells, area                           none                     845, 85.1 um2
hold buffers (cells named hold*)            3,500                    4,196
wire length (um)                            722,394                  726,725
power (mW, estimate)                        75.41                    75.57
SLVT share                                  7.0%                     7.1%
setup / hold, func SS (ps)                  +10.8 / +34.2            +32.7 / +34.5
setup / hold, func TT (ps)                  +215.6 / +19.3           +208.5 / +18.6
setup / hold, func FF (ps)                  +306.5 / +10.1           +300.9 / +8.1
setup / hold, shift SS (ps)                 +909.5 / +34.2           +892.6 / +34.5
setup / hold, shift TT (ps)                 +1013.1 / +18.1          +1002.1 / +18.6
setup / hold, shift FF (ps)                 +1070.5 / +6.7           +1062.4 / +8.1
setup / hold, capture SS (ps)               +10.8 / +34.2            +32.7 / +34.5
setup / hold, capture TT (ps)               +215.6 / +19.3           +208.5 / +18.6
setup / hold, capture FF (ps)               +306.5 / +10.1           +300.9 / +8.1
core_clk skew / insertion, worst (ps)       77.2 / 335.7             101.6 / 355.1
core_clk sinks / clock pin slew, worst (ps) 5706 / 41.3              5720 / 38.8
pkt_clk skew / insertion, worst (ps)        48.9 / 317.2             52.5 / 310.4
pkt_clk sinks / clock pin slew, worst (ps)  9432 / 53.0              9462 / 47.9
=========================================== ======================== ===============

The table compares the release 1.3 candidate with the release 1.2 ECO layout (its run's ``report.json``, clock tree
and SLVT reports). Setup and hold are sign-off's worst per mode and corner, skew and insertion the worst over every
mode and corner of ``make clock-tree``, and clock pin slew its worst at SS.

The ``core_clk`` tree
~~~~~~~~~~~~~~~~~~~~~

The skew and insertion limits are missed on ``core_clk`` only. The clock tree check on the filled layout, before the
post-route repair, already read 100.0 ps of skew (latest 327.9 ps, earliest 227.9 ps, and 92.4 ps of clock pin slew
on the leaf that the repair swapped), so the routed tree caused it, not the repair. At global route the trial's
placement estimate read 59.6 ps (latest 293.2 ps, earliest 233.6 ps): the latest sink came 35 ps later once routed.
The latest sink is the clock pin of ``ctx_ram_b3_m1``, the SRAM at the east end, whose clock buffer hangs on a leaf
net of 11 pins that spans 143 um. Two differences from release 1.2's tree were read from the databases. The descriptor
words' gate buffer (``word_gate_clock_buffer_core``, BUFx16f) now hangs on the root net
``clknet_0_core_clock_regs``, behind the root buffer, where release 1.2 hung it on ``core_clock`` ahead of that
buffer, so the root net carries 4 pins over 103 um against 3 pins over 63 um and the words are no longer the
earliest sinks. And the branch buffer that feeds the four SRAM clock buffers of banks 2 and 3
(``clkbuf_4_14__f_core_clock_regs``) sits 9.5 um further north in the shadow macros' channel and has lost the
balancing load (``clkload6``) that the tree builder gave it in release 1.2. Which of the inputs (the spare flops'
sinks, the legalization of the clusters, or the new synthesis) moved the tree builder to these choices was not
established. The earliest
sinks, the register block's flops next to the OCC, sit where release 1.2's sat. This is the first attempt at the
target on the new base; it stands in ``signoff/pending`` as ``clock_tree``.

Hand-off
~~~~~~~~

In the same clone, ``make handoff`` wrote the views from the candidate's final layout in 1,183 s, each mode and
corner in an OpenROAD session of its own, and the pin table equals ``doc/pin_order.csv``. ``make handoff-readback``
passed in 336 s, and it timed ``rsp.v`` with the hand-off files to the same worst slacks as sign-off in all nine
mode and corner pairs (setup +32.7 ps at SS, hold +8.1 ps at FF). ``make handoff-constraints`` passed in all nine
pairs in 1,123 s, every port path within 0.001 ps of the project's constraints (largest: ``reg_rdata[5]`` in shift
at TT).

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed in 1,014 s on 519d505, beside the release run's
early stages, and in 1,182 s on 7a0bd9b, beside the hand-off checks.

What the run does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from one clone, but not from one uninterrupted run of one commit: the run stopped at the post-route
repair, and the repair (8586c8b) and then the fix-up (4b6531a) were changed before the run went on in the same
clone. Every stage before the post-route repair kept its database. Release 1.3 needs one uninterrupted
``make signoff`` of a commit that also closes the ``core_clk`` tree, so release 1.2 stays the signed-off release.
The trial did not run the post-route sequence, so the fix-up's hold margin was found in the release run.
