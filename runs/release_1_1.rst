Release 1.1 runs
================

Three candidates were run for release 1.1, all at 12 threads. The flow repeats exactly at a fixed thread count: the
second candidate's clock tree database had the same checksum as the first's, and its ECO found the same state.

================= ======== ====================================================================== =====================
Candidate         Commit   Run                                                                    Verdict
================= ======== ====================================================================== =====================
first             81a68d9  ``make signoff`` in a fresh clone of 88f8b86 through fill; ECO,        SIGNOFF FAIL: slack
                           final, GDS and sign-off again in the same clone after two ECO stops
second            4857710  ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone   SIGNOFF FAIL: slack,
                           of 4857710 with an empty ``build/`` beside the locked limits, one      electrical
                           uninterrupted run of 2 h 39 min
third (release)   652ef99  ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in the same clone  SIGNOFF PASS
                           at 652ef99: every stage up to the ECO kept its database, since its
                           inputs' content was unchanged, and the new fix-up stage, final report,
                           GDS, sign-off and own checks ran
================= ======== ====================================================================== =====================

So the release figures do not come from one uninterrupted ``make signoff`` in a fresh clone of the release commit:
the stages up to the ECO come from the fresh clone of 4857710, and the rest from the same clone at 652ef99, whose
changes after 4857710 are the fix-up stage (``flow/eco_fixup.tcl`` and its Makefile rule) and documents.

.. image:: rsp_final.png

Release run, stage by stage
---------------------------

======================= ======== ==========================================================================
Stage                   Time (s) Result
======================= ======== ==========================================================================
synth                   198      86,043 cells, 11,505.6 um2
floorplan               93       starting utilization 52.9%
global and detailed     438      descriptor FIFO region x 150.012 to 209.952 um, y 58.050 to 85.860 um
placement, scan
cts                     290      3,229 hold buffers
grt                     436      0 overflow; 245 hold buffers
route                   2,769    0 violations
fill                    42
eco                     3,270    29 cells (11 hold, 18 slew buffers), 1 inverter resized; every data net
                                 routed again, 0 router violations; setup +21.1 ps, hold -3.1 ps, 30 slew
                                 pins over 320 ps on its extraction
eco-fixup               1,428    6 cells (3 hold buffers, 3 slew buffers), 12 nets routed again, 0 router
                                 violations; setup +21.1 ps, hold +2.9 ps, no slew pin over
final, gds              357      
sign-off and own checks 1,645
======================= ======== ==========================================================================

Result
------

The whole ``make signoff`` at 652ef99 took 57 minutes in the clone, and every stage up to the ECO kept its database.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 82 of the die's 406 windows; --seed draws others
   SIGNOFF PASS rsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read setup at +10.8 ps (SS) and hold at +2.9 ps (FF), with no slew, capacitance or fanout miss; power is
75.4 mW and the cell area 12,807.3 um2 (estimates where they rest on the SRAM's typical view). The lock check passed,
and ``runs/signoff.csv`` is this run's record. The project's own checks all passed:

============================ ============================================================
Check                        Result
============================ ============================================================
starting utilization         52.9% at the floorplan (55.0% in release 1.0); 54.4% final
core_clk skew, insertion     77.0 ps, 335.6 ps, worst over every mode and corner (SS)
pkt_clk skew, insertion      49.0 ps, 317.2 ps (SS)
clock pin slew at TT         44.7 ps
cells, SLVT                  88,367 routed, 7.0% SLVT
OCC pulses, scan flush,      pass on ``6_final.v``
reset X check, FIFO bypass
============================ ============================================================

In the same clone, ``make handoff NUM_CORES=3`` kept every stage and wrote the views in 17 minutes, beside the
sign-off run. ``make handoff-readback NUM_CORES=4`` passed in 6 minutes: ``rsp.v`` with the hand-off constraints and
SPEF timed at +10.8 ps of setup at SS in func and capture (+909.3 ps in shift), +218.2 ps at TT, and at +33.8 ps
(SS), +17.7 ps (TT) and +2.9 ps (FF) of hold in every mode. ``make -j3 handoff-constraints NUM_CORES=2`` passed in 26 minutes: in every mode at SS, TT and FF, each of the
2,574 port paths (2,608 in shift) of the 1,359 ports had the same slack under the hand-off constraints as under the
project's, within 0.001 ps.

Release verdict
---------------

``signoff run signoff/rsp.toml -D variant=base --release -j 10 --out build/signoff-release`` on the same build, with
``signoff/pending`` emptied (ff7f1cb), took 18 minutes:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second candidate
--------------------

Its ECO, with the changes below, routed clean and left setup at +10.7 ps at sign-off, but sign-off failed it on two
items:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           fail slew/func/FF: 30 pins over; worst _125336_/A 0.3418 ns (at most 0.32), _125343_/A 0.3414 ns
   FAIL  slack        51 of 54 items passed
           fail hold/func/FF: -0.003063 ns (at least 0), u_ctx_pipe/posted_data[5][39]$_DFFE_PP_/QN to
           u_ctx_pipe/ctx_ram_b2_m1/u_ram/wd_in[39]; 1 of 28510 endpoints miss
   SIGNOFF FAIL rsp (not signed off): 26 passed; failed: slack, electrical

All 30 slew pins are loads of one 113-pin net, ``net14278``, driven by a BUFx10 whose own output slew was 126 ps at
FF: the wire, routed again by the ECO, set the rest. In a timing session on that layout, swapping the driver to
SLVT took the worst pin only from 341.8 to 339.0 ps, and swapping ``place13350`` on the hold path to RVT took hold
from -3.06 to -1.18 ps, so no swap of threshold voltage alone would serve. The project's own checks all passed on it
(``core_clk`` skew 76.9 ps and insertion 335.6 ps, ``pkt_clk`` 49.2 and 317.2 ps, all at SS; 88,361 cells, 7.0%
SLVT). Commit 194598a added the fix-up stage after the ECO, and 652ef99 made it remove the fillers before any
estimate (its first trial stopped in ``repair_design`` on EST-0104) and route its nets once.

ECO trials on the first candidate's filled database
---------------------------------------------------

Both trials ran ``flow/eco.tcl`` at 12 threads on the first candidate's ``5_3_fillcell.odb`` and its SPEF, outside
the flow, with their reports in a scratch folder.

Wire estimate. The first candidate's ECO timed the nets that its repairs changed with no wire at all: OpenROAD
warned ``EST-0027 no estimated parasitics. Using wire load models``, since the ECO read the SPEF but never made an
estimate. ``repair_design`` split a 110 um net from ``place11064`` (x 110 um) to the address pin of ``ctx_ram_b3_m1``
(x 218 um) for slew; the split net then looked wireless, the path looked short of hold, and hold repair put four
buffers on it. Routed, the path from ``u_regs/operation_valid`` missed setup by 30.6 ps. With every net estimated from
placement and the SPEF read again over the estimates, the same repairs added 29 cells instead of 46 (11 hold
buffers, 18 slew buffers, the same inverter resized), none on that path, whose estimate was then +128.9 ps setup and
+14.0 ps hold. Hold repair also keeps 60 ps of estimated setup slack now.

Incremental route. With those 29 cells, the route of the 60 changed nets alone stopped once on DRT-1231 at
``u_egress/u_tx_build/c1_control[7]/SE``, as in the first candidate's run, and after the retry ended with 293
violations (915 at the 0th iteration, 293 from the 3rd to the 64th). Most were shorts on M6, where a rerouted net ran
on the same track as a neighbour; the first candidate's 322 had the same form (124 of them M6 shorts). A round that
removed the wires of the 157 nets named in them and routed again went from 1,226 to the same 293, and the trial was
stopped there. The ECO therefore removes the wires of every data net, keeps the global routing guides and the clock
nets' wires, and routes all data nets again (4857710). In the second candidate that route went from 34,758
violations at the 0th iteration to none, in about 45 minutes. The fix-up's incremental route of 12 nets, by
contrast, went from 262 violations to none by its 4th iteration; why the ECO's incremental route of 60 nets did
not converge was not found.

The first candidate
-------------------

Its ECO stopped twice in detailed routing on a pin without an access point (DRT-1231). Commits 0c1b128 and 81a68d9
changed only that retry, which now reads the pin from the stage's log, and ``make signoff`` ran again in the same
clone at each of them. Its result:

.. code-block:: text

   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.030583 ns (at least 0), u_regs/operation_valid$_SDFFE_PP0P_/QN to
           u_ctx_pipe/ctx_ram_b3_m1/u_ram/addr_in[4]; 1 of 28556 endpoints miss, by 0.03058 ns in all
   SIGNOFF FAIL rsp (not signed off): 27 passed; failed: slack

Before its ECO the worst setup slack of the layout was +19.7 ps; the miss came from the ECO's hold buffers, as the
trials above found, and its route left 322 router violations, which sign-off's DRC (82 of 406 windows) and LVS did
not flag.
