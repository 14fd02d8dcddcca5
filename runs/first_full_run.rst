First full run to GDS
=====================

The placed database at four read engines was taken through scan stitching, the clock tree, global and detailed
routing, fill and GDS (``make gds``, 8 threads), and ``make signoff`` was run once on the result.

.. image:: rsp_final.png

Stages
------

======================= ======== =====================================================================
Stage                   Time (s) Result
======================= ======== =====================================================================
scan                    4        16 chains, 854 to 891 flops
cts                     380      14,424 hold buffers in the post-tree repair (12,241 endpoints, margin 20 ps)
grt                     686      0 overflow, 22.5% usage; 764 more hold buffers; setup +0.8 ps at SS
route                   3,730    violations by iteration 31,147, 3,958, 2,970, 80, 11, 6, 5, 5, 0
fill, final, gds        about 500
sign-off                about 1,850
======================= ======== =====================================================================

Clock tree
----------

The first tree gave 126 ps of skew and 450 ps of insertion on ``core_clk`` (the SRAMs hung on leaf nets with 218 ps
of slew) and 388 ps on ``pkt_clk`` (the port drove the 90 um trunk, and the tree builder put two buffers at each
OCC gate). A buffer at each clock pin now drives the trunk, each SRAM has its own buffer at the leaf level, leaves
take 30 flops, and the OCC gates are SLVT. With extracted parasitics:

=========== ======== ======== ============== ===============
Domain      Mode     Corner   Skew (ps)      Insertion (ps)
=========== ======== ======== ============== ===============
core_clk    func     SS       43.6           272.8
pkt_clk     func     SS       23.7           287.1
core_clk    shift    SS       43.6           285.5
pkt_clk     shift    SS       23.7           299.8
core_clk    func     TT / FF  37.7 / 35.5    214.9 / 183.4
pkt_clk     func     TT / FF  19.1 / 17.3    222.7 / 188.6
=========== ======== ======== ============== ===============

Capture equals func. The trunks are not held to M6 and M7: OpenROAD has no layer range for one net.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL rsp (not signed off): 24 passed; failed: rtl, structure, crossings, electrical, record

Setup slack is +3.0 ps (func and capture, SS), +218 ps at TT, +542 ps in shift; hold is +7.6 ps (shift, FF) and
+12.2 ps (func, FF). The worst setup path is ``u_ctx_pipe/qpn2[0]`` to ``prepared_read3[31]``, where the QPN bit fans
out to 245 loads through six buffers. DRC and router violations are 0, IR drop 0.46%, power 76.4 mW, clock pin
slew 55.6 ps at TT, port skew 34 ps. The own checks pass except the cell count (100,799 against 50,000): floorplan
and chains, skew and insertion in every mode and corner, SLVT 5.9%, OCC pulses, scan flush, reset X-check.

Next
----

Find why ``rtl`` sees the synthesized netlist differ from the RTL, list the crossings and the constant and unread
ports, fix the two slews in ``u_occ_core``, and cut the hold buffers by a smaller margin on the scan paths.
