Placement at four read engines
==============================

The first synthesis, at eight read engines, gave 98,671 cells, 4,510 ``core_clk`` and 11,222 ``pkt_clk`` scan
flops, 1,322 over the ``pkt_clk`` cap of 11 chains. That run was placed too (WNS +11.2 ps in func and capture at SS),
but its flop count rules it out. Each engine costs about 2,800 cells and 456 flops, so ``NUM_READ_ENGINES`` was set to
4 and the RTL was resynthesized. Two small changes took 64 and 32 flops out of the ``core_clk`` domain (the NAK
syndrome in the descriptor's data field, and the template bytes that the builder fills not stored).

``make synth size place place-timing floorplan-check early`` at 8 threads:

.. code-block:: text

   cells 87618
   cell_area_um2 11407.3
   flops_core_clk 4467 (of which 13 in its OCC)
   flops_pkt_clk 9410 (of which 13 in its OCC)
   die: 287.928 x 133.650 um, aspect 2.15
   utilization: 53.0%
   mode func     SS  WNS      38.8 ps  TNS          0.0 ps  hold WNS     34.1 ps
     core_clk worst      38.8 ps  u_ctx_pipe/qpn2[0]$_DFF_P_/QN -> u_ctx_pipe/prepared_read3[31]$_DFF_P_/D
     pkt_clk  worst     134.7 ps  tx_tready -> u_egress/u_tx_build/tx_tdata[488]$_DFFE_PP_/D
   mode capture  SS  WNS      38.8 ps  TNS          0.0 ps  hold WNS     34.1 ps
   mode shift    SS  WNS     971.5 ps  TNS          0.0 ps  hold WNS     34.1 ps
     scan_clk worst    3589.4 ps  scan_en -> u_request_fifo/storage[6][123]$_DFFE_PP_/SE

=============================== ============== ==============
Figure                          8 engines      4 engines
=============================== ============== ==============
cells                           98,671         87,618
cell area (um2)                 12,733         11,407
core_clk scan flops             4,510          4,454
pkt_clk scan flops              11,222         9,397
placed WNS, func (ps)           +11.2          +38.8
placed WNS, capture (ps)        +11.2          +38.8
=============================== ============== ==============

Global placement ended with 0.27% of the routing tiles over capacity, and detailed placement had no violation. The
timing is with ideal clocks and placement parasitics. The worst ``core_clk`` path is cycle 2 of the context pipeline
(macro decode, posted-row compare, 8 to 1 select and the PSN preparation), and the worst ``pkt_clk`` path is the
``tx_tready`` enable of the 610-bit output register. The register port inputs reach logic before their first flop;
they meet their budget with 52 ps to spare, and the four-phase handshake holds them steady.

Not checked in this run: clock tree, routing, scan chains (not yet stitched), parasitics from the layout.

.. image:: rsp_placed.png
