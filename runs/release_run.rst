Third full run and the release run
==================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 6459b64 with no ``build/``. That
commit holds the clock leaves of 20 flops within 40 um (the clock leaf record), the scan input buffers, the slew and
capacitance margins of global route and the ECO's margins, on top of the FSM encoding kept in synthesis.

.. image:: rsp_final.png

======================= ======== ==========================================================================
Stage                   Time (s) Result
======================= ======== ==========================================================================
synth                   247      94,415 cells
floorplan               127
global and detailed     673
placement, scan
cts                     261      2,519 hold buffers; core_clk skew 29.9 ps at SS on estimates
grt                     608      0 overflow; 76 slew buffers, 119 hold buffers; setup +3.4 ps at SS
route                   4,497    violations by iteration 34,469, 4,401, 3,088, 146, 26, 0; peak 33 GB
fill                    46
eco                     2,271    see below
final, gds              465
sign-off                about 1,410 at 8 threads
======================= ======== ==========================================================================

The slew margin at global route left no slew miss after routing, and the ECO then worked on setup and the hold
margin (``eco.txt``):

.. code-block:: text

   before  setup WNS    -6.6 ps TNS     -10.9 ps  hold WNS    6.2 ps TNS      0.0 ps  slew 0  capacitance 0  fanout 0
   31 cells added, 2 resized, 0 removed
   router violations 0
   after   setup WNS     7.6 ps TNS       0.0 ps  hold WNS    8.1 ps TNS      0.0 ps  slew 0  capacitance 0  fanout 0

The setup miss before the ECO was ``u_ctx_pipe/qpn2[6]`` to ``prepared_read3[30]``, the QPN compare of the
forwarding logic, with 36 ps of clock skew against it. The ECO resized one gate of it (``AND3x1`` to ``AND3x2``).

Sign-off of the third run
-------------------------

.. code-block:: text

   FAIL  crossings    15 of 16 items passed
           fail qualified/u_pkt_counters.counter_value: scan_out[13] takes u_regs.counter_select with no select,
           enable or clock gate that follows from a listed synchroniser out of core_clk
   FAIL  clocks       18 of 21 items passed
           fail slew/func/TT: 68.332 ps (at most 60), u_descriptor_fifo/storage[13][52]$_DFFE_PP_/CLK; 3 of 15168 pins over
   SIGNOFF FAIL rsp (not signed off): 25 passed; failed: crossings, clocks

Everything else passed, among it slack (setup +3.4 ps at SS in func and capture, +911.9 ps in shift, hold +4.7 ps
at FF in shift and +7.8 ps in func and capture), electrical (no slew, capacitance or fanout miss, every port
buffered), rtl (7 of 7), structure, drc and lvs. The project's own checks all passed: core_clk skew 42.3, 35.3 and
32.2 ps and insertion 285.5 ps at SS, pkt_clk skew 23.3 ps and insertion 285.4 ps, SLVT 7.3%, the final floorplan
and pins, the OCC pulse count, the scan flush, the four-state reset run and the FIFO bypass test.

Two causes, two fixes:

* crossings: the chain reorder ended chain 13 on ``u_regs.counter_select``, the source register of the counter
  handshake. The tool takes each crossing with the first entry that matches, and the qualified entry of the
  handshake took the path from that flop to ``scan_out[13]``. The ``scan_out`` entry now comes first (commit
  3bf62c0). ``signoff run --only crossings`` on the same layout then passed 16 of 16.
* clocks: two core_clk leaves still reached 68.6 and 58.4 ps at TT. ``flow/clock_leaves.tcl`` now lists, at TT on
  the filled layout, each leaf buffer that drives a clock pin over 56 ps, and the ECO swaps those for
  ``BUFx16f_SL`` and reroutes their nets with its other changes (commit e966946).

Release run
-----------

The same clone was brought to commit e966946 and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was run again.
Every stage up to fill kept its database, because its inputs were unchanged (the stages compare file contents), and
the ECO, final report, GDS, sign-off and own checks ran again.

The ECO listed and swapped the two leaves, with the same repairs as before (``eco.txt``):

.. code-block:: text

   clock leaf clkbuf_leaf_144_core_clock (BUFx8_ASAP7_75t_SL) reaches 58.4 ps at TT
   clock leaf clkbuf_leaf_107_core_clock (BUFx8_ASAP7_75t_SL) reaches 68.6 ps at TT
   33 cells added, 4 resized, 0 removed
   router violations 0
   after   setup WNS     7.6 ps TNS       0.0 ps  hold WNS    8.1 ps TNS      0.0 ps  slew 0  capacitance 0  fanout 0

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       21 of 21 items passed
   SIGNOFF PASS rsp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's folder, and ``record`` renews
``runs/signoff.csv`` in a run with ``--record``.

==================================== ============================ ============================ ============================
Item                                 Second full run              Third full run               Release run
==================================== ============================ ============================ ============================
verdict                              FAIL (rtl, slack, clocks,    FAIL (crossings, clocks)     PASS
                                     electrical, record)
setup WNS func / capture, SS         +5.2 ps                      +3.4 ps                      +3.5 ps
setup WNS shift, SS                  +910.5 ps                    +911.9 ps                    +911.8 ps
hold WNS, FF                         -7.5 ps (2 SRAM pins)        +4.7 ps (shift)              +4.6 ps (shift)
slew pins over 0.32 ns at SS         57                           0                            0
clock pin slew, TT (limit 60 ps)     190.6 ps, 47 pins            68.3 ps, 3 pins              53.5 ps
core_clk skew / insertion, SS        97.7 / 379.1 ps              42.3 / 285.5 ps              27.2 / 270.7 ps
pkt_clk skew / insertion, SS         27.5 / 286.7 ps              23.3 / 285.4 ps              23.3 / 285.4 ps
hold buffers                         3,210                        2,653                        2,655
routed cells                         95,404                       94,969                       94,971
scan inputs without a buffer         3                            0                            0
rtl                                  24 registers differ          pass                         pass
==================================== ============================ ============================ ============================

The core_clk figures of the second run left out the descriptor FIFO's storage flops; the later ones count them.
The project's own checks passed on the release run's layout (``make own-checks``): skew of at most 27.2 ps and
insertion of at most 291.4 ps for both domains in every mode and corner, 7.3% SLVT, the final floorplan and pins,
the OCC pulse count, the scan flush, the four-state reset run and the FIFO bypass test.

Hand-off
--------

In the same clone, ``make handoff NUM_CORES=4`` kept every stage and wrote the views in about 16 minutes, and
``make handoff-readback NUM_CORES=4`` passed in 5 minutes. With the hand-off constraints and the flow's SPEF,
``rsp.v`` timed at +4.5 ps of setup at SS in func and capture, +911.8 ps in shift, and +8.1 ps (func, capture) and
+0.4 ps (shift) of hold at FF. The hold figure of shift is 4.2 ps under sign-off's, because sign-off extracts the
layout itself and the hand-off carries the flow's SPEF; both are positive.

Release verdict
---------------

``signoff run signoff/rsp.toml -D variant=base --release -j 6`` on the same build took 2,075 s:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rsp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
           note: not a full proof: 128 of 46885 compare points rest on 20000 random cycles

The project's own key ``starting_utilization`` (55.0% against 53%) stays in ``signoff/pending``; the command does
not judge it.
