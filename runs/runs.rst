Runs
====

Each row is one run of the flow on this machine, at 8 threads up to the release 1.0 run and at 12 threads from the
release 1.1 candidates on. Timing is at SS: ideal clocks and placement
parasitics up to placement, propagated clocks and global-route estimates at global route, and extracted parasitics
after detailed routing. WNS and TNS are the worst over the func and capture modes (shift has over 500 ps of slack in
every run). Hold is the worst hold slack of the three modes, at FF where the run reached it. Overflow is that of the
last routing step reached. Area is the standard cell area without fill, taps and decaps.

================== ============= ========== ========== ========== ================ ======= ========== ============================
Run                Stage reached WNS (ps)   TNS (ps)   Hold (ps)  Overflow         DRC     Area (um2) Record
================== ============= ========== ========== ========== ================ ======= ========== ============================
8 engines          placement     +11.2      0          n/r        n/r              n/r     12,733     place_4_engines.rst
4 engines          placement     +38.8      0          +34.1      0.27% of tiles   n/r     11,407     place_4_engines.rst
first full run     GDS           +3.0       0          +7.6       0                0       13,523     first_full_run.rst
16-entry FIFO      placement     -2.2       -4.3       +34.9      n/r              n/r     12,296     descriptor_credit.rst
one-hot select     placement     +27.2      0          +35.1      n/r              n/r     n/r        descriptor_credit.rst
second full run    GDS           +5.2       0          -7.5       0                0       13,453     closure_run.rst
FSM encoding kept  global route  +5.5       0          +12.0      0                n/r     n/r        rtl_comparison.rst
leaves 20 / 40 um  global route  +3.4       0          +36.7      0                n/r     n/r        clock_leaves.rst
leaves 16 / 30 um  global route  -0.0       -0.0       +35.9      0                n/r     n/r        clock_leaves.rst
third full run     GDS           +3.4       0          +4.7       0                0       13,454     release_run.rst
release run        GDS           +3.5       0          +4.6       0                0       13,454     release_run.rst
gated FIFO words   placement     +63.9      0          +32.8      n/r              n/r     n/r        area_recovery.rst
FIFO region        global route  -0.8       -2.0       +19.3      0                n/r     n/r        area_recovery.rst
first 1.1 release  global route  -36.0      -891.7     +28.7      0                n/r     n/r        area_recovery.rst
SLVT word gates    global route  +14.4      0          +7.9       0                n/r     n/r        area_recovery.rst
first 1.1 cand.    GDS           -30.6      -30.6      +4.7       0                322     12,805     release_1_1.rst
second 1.1 cand.   GDS           +10.7      0          -3.1       0                0       12,806     release_1_1.rst
release 1.1 run    GDS           +10.8      0          +2.9       0                0       12,807     release_1_1.rst
1.1 rebuild        GDS           +10.8      0          +2.9       0                0       12,807     release_1_2.rst
ECO trial, 10 ps   GDS           +10.8      0          +4.7       0                0       12,812     release_1_2.rst
ECO trial, 13 ps   GDS           +9.9       0          +4.4       0                0       12,850     release_1_2.rst
swaps on 13 ps     GDS           +9.9       0          +6.4       n/r              n/r     12,850     release_1_2.rst
1.2 run, base      GDS           +10.8      0          +2.9       0                0       12,807     release_1_2.rst
1.2 run, ECO       GDS           +10.8      0          +6.7       0                0       12,812     release_1_2.rst
spare-cell trial   global route  +12.4      0          +18.4      0                n/r     n/r        release_1_3.rst
1.3 run, stopped   fill          -18.0      -25.6      -7.8       0                0       n/r        release_1_3.rst
1.3 candidate      GDS           +32.7      0          +8.1       0                0       12,948     release_1_3.rst
settings trial     clock tree    n/r        n/r        n/r        n/r              n/r     n/r        settings_crossing.rst
1.3 run            post-route    +9.2       0          -0.8       0                0       n/r        settings_crossing.rst
1.3 release        GDS           +1.7       0          +2.8       0                0       13,034     settings_crossing.rst
1.3 rebuild        GDS           +1.7       0          +2.8       0                0       13,034     settings_crossing.rst
================== ============= ========== ========== ========== ================ ======= ========== ============================

n/r: not recorded. The 1.1 rebuild is the plain ``make signoff`` of d92b654. The two ECO trials ran
``eco/counter_clear.tcl`` on its database with hold repaired to 10 and 13 ps, and their DRC counts are the router's
after the ECO's incremental route. The swaps row is the 13 ps trial's final database with the 34 threshold swaps of
``eco/shift_hold.tcl``, judged by sign-off's timing and frozen checks only. The two 1.2 rows are the base and the ECO
layout of the release 1.2 run, the plain ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of 2e0cc59. The DRC counts of the release 1.1 runs are the router's after the ECO (and the fix-up in the release run); sign-off's DRC passed on all three layouts. Their WNS and hold are sign-off's. Hold at global route is the flow's estimate at FF with its 12 ps margin met, except in the two
leaf runs and the spare-cell trial, which give it at SS. The stopped 1.3 run's figures are the post-route repair's
reading of the filled layout with the flow constraints, before it stopped; the 1.3 candidate is the same clone
resumed from that repair, with sign-off's figures. The settings trial ran the
mended RTL to the clock tree in the working build three times, for the tree figures in its record. The 1.3 run is
the fresh clone of a1d5a96; its row gives the post-route repair's reading with the flow constraints after its full route, and the run was stopped in the fix-up. The 1.3 release row is the clone of 3e32f87 moved forward to dfecdc7, with sign-off's figures. The 1.3 rebuild row is the fresh clone of c01d4fa, stopped in the post-route repair and started again at edccf81, with sign-off's figures. The run with the FSM
encoding kept was stopped after global route, because its detailed route could not share the machine's memory with
the second full run's sign-off. The 8-engine run was placed once and dropped for its flop count. The 4-engine placement passed
``make ci-flow`` (no unconstrained endpoint, no empty constraint, legal macros, every supply pin connected).
