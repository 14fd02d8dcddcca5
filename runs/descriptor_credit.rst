Descriptor credit and the cycle 2 select
========================================

Review finding S5 left the responder at 727 acknowledged requests per 1,000 core cycles when every request is a
message end, because eight descriptor FIFO entries cannot cover the 11-cycle credit loop. The bench's acknowledged
send phase of the workload run measured it on the frozen RTL:

.. code-block:: text

   [24908000] PHASE workload: acknowledged send-only messages rotating over the banks
   [27693000] 1454 ACKs checked and 1454 requests taken in 2000 core cycles
   FIGURE acked_requests_per_kcycle 727
   MISS acked_requests_per_kcycle 727 is below 990

The descriptor FIFO was deepened to 16 entries with its storage array off the scan chains, after the change was
reviewed (design review, Review of the descriptor credit change). The same phase then gives
``FIGURE acked_requests_per_kcycle 1000``, and the other figures of the workload run are unchanged.

Synthesis of the new RTL (``make synth floorplan`` at 4 threads), then ``make place-timing``:

.. code-block:: text

   cells 94771
   cell_area_um2 12295.6
   scan_swap: 12604 flops swapped to SDFH, 30 OCC control flops and 2512 storage flops kept
   utilization: 55.2% (floorplan; target 53% at the floorplan)
   place mode func     SS  WNS      -2.2 ps  TNS         -4.3 ps  hold WNS     34.9 ps
     core_clk worst      -2.2 ps  u_ctx_pipe/qpn2[1]$_DFF_P_/QN -> u_ctx_pipe/prepared_read3[0]$_DFF_P_/D

The worst path starts at ``qpn2[1]``, which reaches 39 loads through two buffers (165 ps) before the macro select,
because the same register feeds the next grant's bank and QP compares. The posted-row compare, the 8-to-1 read data
multiplexer and the PSN preparation follow. Cycle 2 now selects the macro by a one-hot register of its own, loaded
from the candidate's QPN in cycle 1, and the read data multiplexer became an AND-OR of the eight words. The same
placement run on that RTL:

.. code-block:: text

   place mode func     SS  WNS      27.2 ps  TNS          0.0 ps  hold WNS     35.1 ps
     core_clk worst      27.2 ps  reg_wdata[18] -> u_regs/reg_rdata[14]$_SDFFE_PP0P_/D

=================================== ============== =================== ====================
Figure                              frozen RTL     16-entry FIFO       and one-hot select
=================================== ============== =================== ====================
acked requests per 1,000 cycles     727            1,000               1,000
cells (synthesis)                   87,618         94,771              about 94,800
core_clk / pkt_clk scan flops       4,454 / 9,397  3,203 / 9,401       3,203 / 9,401
plain storage flops                 0              2,512               2,512
starting utilization                53.0%          55.2%               55.2%
placed WNS func and capture (ps)    +38.8          -2.2                +27.2
=================================== ============== =================== ====================

Timing is at SS with ideal clocks and placement parasitics. The starting utilization is over its 53% target by 2.2
points, because the outline is frozen; it stands open in ``signoff/pending``. The cell count of the last column was
not taken separately, since the next synthesis also carried the changes for the RTL comparison.
