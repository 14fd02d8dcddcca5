Scan chains
===========

The 16 chains are stitched on the placed design by ``flow/scan_chains.tcl`` (``make scan``), before the clock tree.
Each domain's scan flops are found below the OR gate of their OCC, ordered in a serpentine of horizontal bands
3.24 um high, and cut into equal chains: 11 on ``pkt_clk`` and 5 on ``core_clk``. The 30 OCC control flops are
plain flops and are on no chain. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The RTL's tie cell on
each ``scan_out`` is removed, and a buffer beside the chain's last flop drives the port. No chain ends on a
synchronizer stage.

The full order, flop by flop with its place, is written to ``build/flow/checks/base/scan_chains.csv`` and the
summary to ``scan_chains.txt`` beside it.

Polarity
--------

SDFH has only QN, so every flop inverts once and a chain of ``L`` flops inverts ``L`` times. The buffers on a chain
(port and hold buffers) do not invert. After ``L`` shift cycles, ``scan_out[k]`` shows the bit shifted into
``scan_in[k]`` unchanged if ``L`` is even and inverted if ``L`` is odd. A flop drives the inverse of its state on QN, so the state of the flop at position ``p`` (0 next to ``scan_in``) appears at ``scan_out`` after
``L - 1 - p`` shift clocks, inverted if ``L - p`` is odd.

===== ======== ====== ==================
Chain Clock    Flops  scan_out
===== ======== ====== ==================
0     pkt_clk  854    true
1     pkt_clk  854    true
2     pkt_clk  854    true
3     pkt_clk  855    inverted
4     pkt_clk  854    true
5     pkt_clk  854    true
6     pkt_clk  854    true
7     pkt_clk  855    inverted
8     pkt_clk  854    true
9     pkt_clk  854    true
10    pkt_clk  855    inverted
11    core_clk 891    inverted
12    core_clk 891    inverted
13    core_clk 890    true
14    core_clk 891    inverted
15    core_clk 891    inverted
===== ======== ====== ==================

The domains hold 9,397 (``pkt_clk``) and 4,454 (``core_clk``) scan flops, so the longest chain is 891 flops against
the limit of 900. ``make floorplan-check`` traces every chain on the placed database and checks its length and
clock domain.
