Integration notes
=================

These notes are for the owner of the chip's top level, who places eight copies of the responder, one beside each
port's parser and deparser slices. The behaviour at the ports is given in the interface document. This page gives
what you need to place, connect, clock and time the partition.

Views
-----

``make handoff`` writes the views of the routed partition into ``build/handoff/``:

====================== ==========================================================================================
View                   Contents
====================== ==========================================================================================
``rsp.gds``            the layout, with the macros' and cells' GDS merged
``rsp.lef``            the abstract: outline, pins on M5 (south and north edges), obstructions up to M7
``rsp_<corner>.lib``   one timing view a corner (SS, TT, FF), each written in an OpenROAD session of its own, so
                       that the fast view does not take the slow corner's delays
``rsp.v``              the final netlist, scan chains included
``rsp_<corner>.spef``  the parasitics extracted in each corner's session
``rsp_<mode>.sdc``     the constraints of func, shift and capture (with the files that they source)
``pin_order.csv``      the pin order of both edges (``doc/pin_order.csv``)
====================== ==========================================================================================

The timing views are written from constraints without ``set_driving_cell``, because that cell's delay would
otherwise be counted into every arc of the view.

Placement and pins
------------------

The partition is a rectangle of 287.928 by 133.650 um with its long edge south. The 1,222 south pins sit on M5 at a
pitch of 0.192 um, byte-interleaved west to east in the order of ``doc/pin_order.csv``, so that ingress byte k lies
beside egress byte k of the deparser. The 140 north pins carry the clocks (``scan_clk`` at the centre,
``core_clk`` and ``pkt_clk`` beside it), the resets, the register port and the test pins. Place the partition with
its south edge against the parser and deparser slices. Route nothing of your own over the partition below M8: its
supply straps run on M7, and its signals use M2 to M7.

Supplies
--------

VDD and VSS are M7 straps, 0.544 um wide every 10.8 um, which are the partition's supply pins. Join them from M8 in
your grid. The static drop inside the partition is judged against the specification's 3%, with each SRAM taken as
2.5 mW, and the drop of the top's grid adds to it, so the 3% is shared between the levels.

Clocks
------

``core_clk`` and ``pkt_clk`` are 800 MHz from the core PLL and the port PLL, asynchronous to each other. ``scan_clk``
is 100 MHz from the test pin. Each PLL clock passes its own OCC inside the partition, and the insertion delay from
the clock pin to every flop and macro clock pin is matched to 350 ps or less, like the port's other blocks. The port
budgets count from the mean clock arrival at the registers, so clock the neighbouring slices with the same matched
insertion delay.

Resets and test
---------------

``core_rst_n`` and ``pkt_rst_n`` are asynchronous and active low. Hold each low for at least 32 cycles of both fast
clocks. The partition synchronizes them itself.

In functional mode tie ``test_mode``, ``test_capture_core``, ``test_capture_pkt`` and ``scan_en`` low. For scan, connect
``scan_in[15:0]`` and ``scan_out[15:0]`` to the chip's scan router. Chains 0 to 10 are on ``pkt_clk`` and chains 11 to
15 on ``core_clk``, each of at most 900 flops. The chains invert, because the ASAP7 scan flop has only an inverted
output. In capture, set exactly one of ``test_capture_core`` and ``test_capture_pkt``: with both set, neither OCC
pulses.

The descriptor FIFO's storage array (2,512 flops on ``core_clk``) is not on the chains. It holds its contents while
``scan_en`` is high, and in test mode the FIFO's output register bypasses it, so no pattern sees an unknown from it.
The scan patterns do not cover the array, its decode and its read multiplexer (about 8% of the cells). Cover them in
the chip's functional test, by traffic through the port whose responses are checked.

Transmit scheduler
------------------

A packet reset of the partition can cut an egress packet without ``tx_tlast``. The transmit scheduler must drop an
unfinished packet when a new first beat (``tx_tuser[8]``) arrives. The IPv4 header checksum of every egress frame is
taken from the template as it was loaded, and the transmit scheduler recomputes it.
