Clock leaves of core_clk
========================

In the second full run, core_clk failed the clock pin slew limit (60 ps at TT) on 47 pins, and the clock tree check
measured 97.7 ps of skew and 379.1 ps of insertion at SS. Every one of those pins sat on two leaves below the macro
row, in the context pipeline between the SRAM columns. The routed leaf nets there carry about twice the capacitance
of a leaf of the same size elsewhere (SPEF of the second run, total capacitance of the net):

=============================== ======= ============ ==================== ========================
Leaf net                        Sinks   Span (um)    Capacitance (fF)     Clock pin slew, SS (ps)
=============================== ======= ============ ==================== ========================
``clknet_leaf_89_core_clock``   30      48 x 14      32.7                 199.5
``clknet_leaf_88_core_clock``   30      43 x 10      27.3                 174.4
``clknet_leaf_106_core_clock``  31      44 x 14      18.3                 71.8
``clknet_leaf_127_core_clock``  31      43 x 23      12.0                 50.0
=============================== ======= ============ ==================== ========================

The leaves were already close to the limit before routing. On the tree stage's database, with the flow's
estimates, the worst core_clk clock pin slew was 67.9 ps at TT, over the 60 ps limit, because each leaf buffer
drove up to 31 flops over as much as 69 um. The check had not shown it, because it counted only the scan flops
and left out the descriptor FIFO's 2,512 storage flops, and because it judged skew at SS only.

Fix
---

* The tree builder clusters at most 20 flops within 40 um (``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` in
  ``flow/backend.mk``; they were 30 and 60).
* ``scripts/clock_tree.tcl`` counts every register below each OCC and judges skew and insertion at every corner.

Two cluster settings were built from the same placement through global route (variants ``exp_a`` and ``exp_b``,
settings on the make command line), and the clock tree check was run on each tree stage's database, func mode,
with the flow's estimates:

=========================== ================= ================= =================
core_clk, func mode         30 flops, 60 um   20 flops, 40 um   16 flops, 30 um
=========================== ================= ================= =================
skew SS / TT / FF (ps)      38.3 / 33.2 /     29.9 / 23.0 /     42.1 / 38.8 /
                            30.9              20.0              37.8
insertion SS (ps)           289.8             271.5             283.3
clock pin slew SS / TT (ps) 75.8 / 67.9       53.9 / 46.2       57.4 / 51.3
pkt_clk skew SS (ps)        22.5              20.1              19.9
pkt_clk slew TT (ps)        53.1              43.8              30.9
=========================== ================= ================= =================

Twenty flops within 40 um gave the lowest skew and insertion of both domains and took the clock pin slew at TT
14 ps under the limit. Sixteen within 30 um lowered pkt_clk's slew further, but the tree builder balanced its
extra core_clk leaves worse. With 20 and 40, global route had no overflow and setup was +3.4 ps at SS in func mode
(+919.0 ps in shift), with 2,519 hold buffers at the tree stage. Sixteen within 30 um ended global route at -0.0 ps.

The routed result of the setting is the third full run, in the run table.
