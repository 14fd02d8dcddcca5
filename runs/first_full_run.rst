First full run
==============

``make signoff -j 8`` rebuilt the partition from the placed database of the four-engine run: 16 scan chains stitched
by location, the OCCs placed at their domains' centroids, the clock tree with SLVT buffers and clock wire modelled on
M5, global and detailed routing on M2 to M7, fill and GDS. It then ran every check of ``signoff run
signoff/rsp.toml`` in func, shift and capture at SS, TT and FF with extracted parasitics, and the project's own
scripts. Detailed routing took 56 minutes and ended with 0 violations. The run's verdict was SIGNOFF FAIL.

Figures from ``build/signoff/rsp/report.json`` (sign-off's own extraction):

==================================== ======================= ======================= =======================
Figure                               func                    capture                 shift
==================================== ======================= ======================= =======================
setup slack SS / TT / FF (ps)        +3.0 / +218.0 / +303.5  +3.0 / +218.0 / +303.5  +541.7 / +775.0 / +902.1
hold slack SS / TT / FF (ps)         +42.1 / +24.7 / +12.2   +42.1 / +24.7 / +12.2   +36.3 / +21.1 / +7.6
==================================== ======================= ======================= =======================

.. code-block:: text

   final mode func     SS  WNS       3.0 ps  TNS          0.0 ps  hold WNS     42.0 ps
     core_clk worst       3.0 ps  u_ctx_pipe/qpn2[0]$_DFF_P_/QN -> u_ctx_pipe/prepared_read3[30]$_DFF_P_/D
     pkt_clk  worst      64.3 ps  tx_tready -> u_egress/u_tx_build/tx_tdata[487]$_DFFE_PP_/D
   final mode shift    SS  WNS     541.7 ps  TNS          0.0 ps  hold WNS     42.0 ps
     core_clk worst     541.7 ps  u_occ_core/capture_step[1]$_SDFFE_PP0P_/QN -> u_occ_core/pll_enable$_DFF_P_/D
   ss   func     core_clk  sinks  4454 flops 10 macros  skew   43.6 ps  insertion  272.8 ps  clock pin slew  62.0 ps  ok
   ss   func     pkt_clk   sinks  9397 flops  0 macros  skew   23.7 ps  insertion  287.1 ps  clock pin slew  56.0 ps  ok
   ss   shift    pkt_clk   sinks  9397 flops  0 macros  skew   23.7 ps  insertion  299.8 ps  clock pin slew  56.0 ps  ok
   slvt_share: 5.9% of 100799 cells are SLVT, limit 32%

=========================================== ===================================
Figure                                      Value
=========================================== ===================================
cells placed (synthesized)                  100,799 (87,618)
cell area, macro area                       13,523 um2, 7,022 um2
utilization (cells, taps and macros)        56.3%
global-route overflow                       0 on every layer (22.5% of capacity used)
router violations, DRC, LVS                 0, pass, pass
wire length, vias                           635,291 um, 1,042,685
power at TT on the workload (estimate)      76.4 mW, 47.8 mW of it in the SRAMs
static IR drop (estimate, 2.5 mW a SRAM)    0.46% (3.2 mV)
=========================================== ===================================

Failed checks and their cause:

* ``rtl``: synthesis merged and renamed 95 registers (synchronizer stages and equal bits of ``tx_tkeep``), so the
  comparison with the RTL left 61 outputs and 1,416 registers unproved. ``equiv`` (final against synthesized) and
  ``gatesim`` (the bench on both netlists) passed.
* ``electrical``: two pins of ``u_occ_core/capture_step[0]`` reach 0.3248 ns of slew at SS against 0.32 ns.
* ``structure`` and ``crossings``: no ``[[allow]]`` and ``[[crossing]]`` entries yet. They were added after the run
  and both checks pass in ``signoff run --only structure,crossings``.
* ``record``: no row in ``runs/signoff.csv``.

Next: keep register names in synthesis (splitnets and renamed flops ahead of dfflibmap) and rebuild; an ECO stage
that upsizes the driver of the OCC counter; record a passing run. The worst path at SS, cycle 2 of the context
pipeline (macro select, posted-row compare and PSN preparation), has 3 ps left and is the first to move if the
netlist changes.

.. image:: rsp_final.png
