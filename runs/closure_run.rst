Second full run to GDS
======================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, with the layout built from the tree of commit 77ff78c and the
sign-off checks run with the bench and configuration of commit 715d598 (the descriptor FIFO of 16
entries, the one-hot cycle 2 select, register names kept in synthesis, the chain reorder, the 12 ps hold margin and
the ECO stage), on a ``build/`` that held only the previous run. The synthesis still let Yosys recode
``psn_source4``; the fix came after this run (commit fb343ff) and is not in it.

Stages
------

======================= ======== ==========================================================================
Stage                   Time (s) Result
======================= ======== ==========================================================================
synth to scan           about 1,100  94,533 cells, 12,642 scan flops, 2,512 plain storage flops
cts                     241      2,784 hold buffers on 1,359 endpoints (first run: 14,424 on 12,241)
grt                     744      0 overflow; 153 slew buffers, 411 hold buffers; setup +0.2 ps, hold +12.0 ps
route                   4,724    violations by iteration 34,938, 4,928, 3,696, 105, 7, 0; peak 34 GB
fill                    41
eco                     2,198    see below
final, gds              437
sign-off                about 1,470 at 8 threads
======================= ======== ==========================================================================

The ECO stage (``build/flow/checks/base/eco.txt``) found routed slew and hold that global route had not:

.. code-block:: text

   before  setup WNS     2.4 ps TNS       0.0 ps  hold WNS   -6.0 ps TNS    -10.9 ps  slew 230  capacitance 0  fanout 0
   52 cells added, 10 resized, 0 removed
   145 nets rerouted
   router violations 0
   after   setup WNS     5.2 ps TNS       0.0 ps  hold WNS   -7.5 ps TNS     -8.1 ps  slew 57  capacitance 0  fanout 0
   eco: violations remain after the ECO

One round fixed 173 of the 230 slew pins, and the hold miss moved from a port path (``rx_tkeep[0]``) to an SRAM data
pin. The stage makes one round only; a second round, or a slew margin in the global-route repair, was not tried.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL rsp (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

==================================== ============================== ==========================================
Item                                 First run                      This run
==================================== ============================== ==========================================
setup WNS func / capture, SS         +3.0 ps                        +5.2 ps
setup WNS shift, SS                  +541.7 ps                      +910.5 ps
hold WNS, FF (every mode)            +7.6 ps (shift)                -7.5 ps (SRAM wd_in, 2 endpoints)
hold buffers                         15,188                         3,210 (CTS 2,784, GRT 411, ECO 15)
routed cells                         100,799                        95,404
cell area (um2), utilization         13,523, 56.3%                  13,453, 56.1%
slew pins over 0.32 ns at SS         2                              57
core_clk skew / insertion, SS        43.6 / 272.8 ps                97.7 / 379.1 ps
pkt_clk skew / insertion, SS         23.7 / 287.1 ps                27.5 / 286.7 ps
clock pin slew at TT (limit 60 ps)   55.6 ps                        190.6 ps (47 core_clk pins)
rtl                                  61 outputs, 1,416 registers,   24 registers (descriptor_psn5)
                                     80 macro inputs differ
structure, crossings                 fail                           pass
acked requests per 1,000 cycles      727                            1,000
mutants, all / control               29 / 19                        29 of 30 / 19 of 20
IR drop, power                       0.46%, 76.4 mW                 0.57%, 79.7 mW (estimates)
==================================== ============================== ==========================================

The ``record`` failure is the pending row of the first run, under which nothing failed any more; the run wrote
``runs/signoff.csv``. DRC, LVS, routing (0 violations), equiv, gatesim, power, IR drop and every goal passed.

The core_clk tree is worse than in the first run: leaves of 30 flops in the pipeline region near the macro row reach
190 to 200 ps of slew, which raises skew and insertion. Three things changed around it (the OCC's renamed gates now
move with the OCC, the chains are reordered after the tree, and the ECO rerouted 145 nets); which one caused it was
not found. The picture shows the descriptor FIFO's storage (orange) spread along the macro row and the context
pipeline (blue) pushed into the channels between the macros, where its leaves span longer wires; that is the first
place to look.

A rerun of the front end for a picture of this layout started by mistake during the sign-off and overwrote the
synthesized netlist at 19:04 and the clock tree stage's chain table. The sign-off's figures name the run's own
synthesized netlist (``synth_cells`` 94,533). The project's own scan flush, OCC pulse count and four-state reset
checks had read the overwritten files, so they were run again on this run's ``6_final.odb``, the flush with its
chains traced from the netlist (no table): all three pass, 16 chains of 642 to 858 flops.
