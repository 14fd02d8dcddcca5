Hold buffers and the OCC slew pins
==================================

The first full run inserted 14,424 hold buffers (``BUFx2_ASAP7_75t_R``, named ``hold*``) on 12,241 endpoints in
the post-tree repair, 14% of the routed cells, and left two pins of the core OCC over the 0.32 ns slew limit at SS.
Both were traced on copies of that run's databases (``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb`` with its
SPEF).

Where the hold buffers sat
--------------------------

Each buffer chain was followed to the first pin it feeds, then through up to eight levels of logic:

=================================================== ===========
First pin fed                                       Buffers
=================================================== ===========
scan input (SI)                                     11,259
SRAM input (``wd_in`` 626, ``addr_in`` 29, ``ce_in`` 2)  657
flop D                                              352
a gate that leads on to D or SRAM pins              2,156
=================================================== ===========

With the buffers taken out, the scan links met hold at FF on their own: links between flops on one leaf buffer had
at least +9.7 ps (median +17.4 ps), links between leaves at least -18.9 ps (median +13.0, 44 negative). The real
misses were 469 D pins and 638 SRAM input pins. The fast corner drives all of it; at SS every endpoint had 26.8 ps or
more. So most buffers were spent on links that met hold, to reach the 20 ps margin. The chains were cut from a
serpentine of the placed flops that crossed the tree's leaf clusters every few flops: 5,179 of the 13,851 links
joined two leaves.

How far routing moves hold slack was read per endpoint against the sign-off's own figures: from global route to
extraction, 99.9% of the endpoints within 30 ps of the limit moved less than 7 ps in func, and one SRAM data pin moved
13.6 ps. The extracted figures of the flow equal the sign-off's in func and capture.

Fix
---

* ``HOLD_SLACK_MARGIN`` is 12 ps on top of the 10 ps hold uncertainty, which covers every move seen but that one pin.
* ``flow/post_cts.tcl`` reorders each chain once the tree is built and before repair: the flops of one leaf buffer
  are visited together, leaves from west to east, nearest neighbour within a leaf. Each chain keeps its flops and
  domain, no chain ends on a synchronizer, and the scan-out buffer (now ``BUFx4``) moves beside the new last flop.
  Links between leaves fall from 5,179 to 718.

On the first run's placement, the clock tree stage then inserted 3,563 hold buffers on 1,507 endpoints, and hold at
FF after the tree was +10.4 ps (func, capture) and +12.0 ps (shift), against -8.3 ps before the repair's last pass in
the first run. Global route gave 3,823 hold buffers in all, 89,384 cells, setup +0.7 ps and no overflow.

OCC slew
--------

``flow/clock_prepare.tcl`` moved the OCC's named cells to the centroid of its flops before the tree, and left
behind the 25 gates of each OCC that synthesis had renamed. The gate ``_156513_`` (AOI21x1) at (86.6, 130.3) um then
drove ``u_occ_core/capture_step[0]`` at (122.7, 79.0) um: 15.6 fF of wire and 278 ps at global route, which the
repair left, and 18.0 fF and 324.8 ps once extracted. The script now also moves the gates whose loads all lie in the
OCC (25 for each), and the ``capture_step`` nets fall to 23 to 37 ps at global route.
