Area recovery for release 1.1
=============================

Release 1.0 started at 55.0% utilization in the frozen outline, against the 53% that the outline was sized for. The
floorplan check counts every cell but taps and fillers against the core, so 53% leaves 19,440 um2 for standard cells
and macros, about 730 um2 less than release 1.0 had.

Where the area is
-----------------

The flat synthesis keeps names only on registers, so ``make area-table`` runs the same RTL and settings once more
with every module kept (``SYNTH_HIERARCHICAL=1``) and sums each module's cells with the kit's cell sizes, counting a
flop that the scan swap replaces as SDFH (``scripts/area_table.py``). The table below is its output for release 1.0
and for release 1.1. Its total lies 3.6% above the flat synthesis, since the flat run optimizes across the
modules' edges.

===================== ========= ======= ========== ========= ======= ==========
Module                1.0 cells flops   um2        1.1 cells flops   um2
===================== ========= ======= ========== ========= ======= ==========
u_rx_align            14,754    2,384   2,139.2    14,754    2,384   2,139.2
u_rx_decode           2,005     421     293.6      2,005     421     293.6
u_request_fifo        7,882     1,550   1,100.6    4,736     1,550   844.8
u_ctx_pipe            8,344     1,743   1,226.9    8,344     1,743   1,226.9
u_ctx_pipe.u_atomic   4,223     421     522.0      4,223     421     522.0
u_regs                5,410     813     723.2      5,410     813     723.2
u_descriptor_fifo     14,687    2,716   1,823.6    8,927     2,716   1,331.5
u_egress.u_dispatch   919       162     121.6      919       162     121.6
u_egress.g_engine     11,312    1,816   1,575.4    11,312    1,816   1,575.4
u_egress.u_ack_gen    1,342     266     196.1      1,342     266     196.1
u_egress.u_tx_arb     1,399     151     173.1      1,399     151     173.1
u_egress.u_tx_build   26,093    2,511   3,523.8    26,500    2,511   3,590.4
u_pkt_counters        1,372     227     192.5      1,372     227     192.5
OCCs, resets, top     149       41      22.1       149       41      22.1
total                 99,891    15,222  13,633.8   91,392    15,222  12,952.6
===================== ========= ======= ========== ========= ======= ==========

The four read engines are summed in one row (398.2 and 3 x 392.4 um2). The packet builder includes the ICRC, and
its 66.6 um2 more in 1.1 is synthesis variation of an unchanged unit. Beyond the plan, the descriptor FIFO stood out:
13% of the cell area for 16 words of 157 bits. In the 1.0 netlist the logic that feeds only its storage flops came to
about 0.19 um2 a bit, the hold multiplexer of a flop without an enable, next to 0.29 um2 for the flop itself. The two
waiting descriptors of each read engine (about 146 flops an engine) and the dispatcher's head register, which holds
the word of the FIFO's output register a second time, were the other candidates.

Attempts
--------

Each idea was judged at synthesis and floorplan, and then at the clock tree or global route stage of a variant
build, before the release run. Figures at the clock tree stage rest on the flow's placement estimates.

=== ======================================= ============= =================================================================
#   Change                                  Start (util.) Result
=== ======================================= ============= =================================================================
1   descriptor FIFO words gated, engines    52.5%         withdrawn: one waiting response stalls dispatch behind a long read
    keep one waiting response                             (review finding A1), which the interface does not allow
2   words of both FIFOs gated               52.9%         placed WNS +63.9 ps; tree stage: pkt_clk insertion 366.5 ps, core_clk
                                                          346.5 ps and 98 ps clock pin slew at SS (tree builder's gate tree)
3   2, gates hung on the register tree      52.9%         core_clk 50.5 / 296.5 ps, pkt_clk 49.3 / 309.1 ps (skew / insertion,
    (test on the tree stage database)                     SS); descriptor words spread over the macro row, 93 ps clock pin
                                                          slew at TT
4   3, descriptor FIFO region, one buffer   52.9%         placed WNS +73.7 ps; tree stage core_clk 61.2 / 297.0 ps, pkt_clk
    for each FIFO's gates                                 24.6 / 303.6 ps, slew 28.7 ps at TT; global route: overflow 0,
                                                          setup -0.8 ps, hold +19.3 ps, 3,310 + 306 hold buffers
5   4, middle level out of each word's tree 52.9%         tree stage core_clk 54.2 / 293.0 ps, pkt_clk 35.2 / 303.5 ps;
                                                          3,323 hold buffers; first release run, stopped at routing:
                                                          setup -36.0 ps (TNS -892 ps) at global route
6   5, word gates ICGx2 SLVT, BUFx16f gate  52.9%         tree stage core_clk 70.9 / 290.9 ps, pkt_clk 37.2 / 297.0 ps;
    buffer, no non-default rule on a word's               global route: overflow 0, setup +14.4 ps, hold +36.3 ps (func)
    widened net                                           and +7.9 ps (shift), 3,229 + 245 hold buffers; the release run
=== ======================================= ============= =================================================================

The first release run of attempt 5 missed setup at global route on ``reg_wdata`` to ``u_regs/reg_rdata``. The port
budgets count from the registers' mean clock arrival, and a descriptor word, still about 40 ps late behind an ICGx1
RVT gate (73 ps), had become the reference register of every ``core_clk`` port delay:

.. code-block:: text

   word_gate_clock_buffer_core/Y (BUFx12)                     60.0  167.4
   u_descriptor_fifo/g_word[10].u_word_gate/u_icg/GCLK (ICGx1) 72.6  240.0
   ...  u_descriptor_fifo/g_word[10].word_data[0]/CLK                 343.4
   input external delay                                     500.0   843.4

With ICGx2 SLVT gates and a BUFx16f gate buffer the words land 6 ps (``core_clk``) and 10 ps (``pkt_clk``) before the
mean. The variant build of attempt 6 then stopped at global route with GRT-0183 (heap underflow) on the widened top
net of a word's tree, which still carried the tree root's double-spacing rule. Taken off, global routing ended
without overflow.

In attempt 2 the tree builder put the 24 gates on trees of their own beside the registers', behind a split buffer
(``clkbuf_regs_3_pkt_clk``) and two delay buffers, and the merge gate of each OCC ended up to 66 um from its PLL gate.
A register's clock path then had one buffer more and the merge gate drove two long branches:

.. code-block:: text

   1.0:  u_icg/GCLK  37.9   OR2x6  20.1   clkbuf_0 ...  flop at 258.8 ps
   2:    u_icg/GCLK  53.6   OR2x6  43.9   clkbuf_regs_3  30.4   clkbuf_0 ...  flop at 342.0 ps

``flow/word_gates.tcl`` takes the gates' tree, the split and the delay buffers out, puts the merge gate back beside
the PLL gate, and clocks each FIFO's gates from one buffer at their centroid, hung on the register tree net whose
arrival brings the words closest to the registers' mean. The descriptor words still arrived 99 ps late when they
stood spread along the macro row (x 58 to 254 um), because their gated trees needed three levels across the block.
The region of attempt 4 (``flow/fifo_region.tcl``, x 150 to 210 um, y 58 to 86 um) keeps them within 60 by 28 um,
between the context pipeline's descriptor write and the dispatcher, and attempt 5 takes one level out of each word's
tree. The gated words then land 38 ps (``core_clk``) and 1 ps (``pkt_clk``) from the mean.

The hold buffers at the tree stage rose from 2,519 in release 1.0 to about 3,300, since ``core_clk`` skew is larger
(54 to 71 ps against 30 ps on estimates). They take back about a tenth of the area that the gates saved, after
the floorplan.

Not done
--------

The engine's two waiting descriptors and the dispatcher's second copy of the head descriptor stay. Both change
timing at the ports or add a compare to the dispatch path, and the target was met without them.
