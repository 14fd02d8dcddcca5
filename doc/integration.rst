Integration notes
=================

The responder partition (``rsp_top``) answers RoCEv2 requests for one 400GbE port. The chip's top level places eight
copies, one beside each port's parser and deparser slices. What the partition does at its ports is given in the
Hartland-RSP interface. These notes give what you need to place, power, clock, time and test it from its hand-off
views.

Release 1.3
-----------

Release 1.3 is the next base of the partition. The counter clear of release 1.2 (COUNTER_CLEAR at 0x2F0, interface,
Registers) is part of the RTL, and the layout was built again from it with spare cells for a metal-only fix
(specification, Spare cells). For the chip's top:

* The pins, their order, the outline, the macros and the power grid are those of release 1.2, and no port or
  register address changed. The pin table is generated from the same port list and die, and ``make
  do-handoff`` compares it with ``doc/pin_order.csv``.
* The netlist ``rsp.v`` holds 32 clusters of spare cells, named ``spare_*``: gates and flops with every input on a
  tie cell of their cluster and every output open. The spare flops are sinks of their domain's clock tree and sit on
  no scan chain. The LEF abstract is unchanged in form; the spares lie under its obstructions.
* Every cell was placed and routed again, so the timing views are renewed. In release 1.3, setup at SS is
  +1.7 ps and hold at FF +2.8 ps, by sign-off, against +10.8 ps and +10.1 / +6.7 ps in release 1.2. Its
  ``core_clk`` tree misses the skew limit (103.6 ps at SS, insertion 357.3 ps), so its clock pin latencies
  differ from release 1.2's (README).
* Hold at FF is +2.8 ps in every mode, under the 6 ps that the block keeps for a flat top (README), so time hold flat across the partition before you rely on it.
* PARTITION_KEY, PEER_QP_BASE, SEED_LO, SEED_HI and TEMPLATE0 to 10 are held in the packet domain. A core reset
  alone leaves them, and only both resets together return them to their reset values. Their reads and writes wait
  for the packet domain as a packet counter read does, and a write also waits for the egress to finish the frames
  that it has taken (interface, Registers).

Software that reads the packet counters, writes COUNTER_CLEAR or accesses the packet-domain settings keeps the order
of accesses given in the interface around a packet reset.

The figures above are those of the release 1.3 layout (the run of dfecdc7), which holds the packet-domain settings,
the MTU carried with each READ and the one-domain reset mend (interface, Registers and Clocks and resets). Its
hand-off views have not been written and read back yet; those of the release 1.3 candidate and of release 1.2 are the
only ones built.

Views
-----

``make handoff`` builds the final layout of the current release and writes the views into ``build/handoff/``.
``make do-handoff`` writes them from any routed database: it reads ``6_final.odb``, ``6_final.gds`` and
``6_final.spef`` from ``HANDOFF_SOURCE`` (by default the flow's results folder, ``build/flow/results/asap7/rsp/base``)
and writes into ``HANDOFF``. Corner names are SS, TT and FF in every file name.

============================ ============================================= ======================================
View                         Contents                                      Left out
============================ ============================================= ======================================
``rsp.gds``                  the layout, top cell ``rsp_top``, with the    the SRAMs' layout (see Estimates)
                             standard cells' GDS merged
``rsp.lef``                  the abstract: outline, signal pins on M5 at   antenna data, the cells inside
                             the south and north edges, VDD and VSS pins
                             on the M7 straps, and M1 to M7 obstructed
                             but for 2 um bands at the west and east ends
``rsp.v``                    the final netlist with the 16 scan chains     taps, decaps and fillers
``rsp_<mode>_<corner>.lib``  the timing view of ``func``, ``shift`` and    derates, loads and the early
                             ``capture`` at each corner, cell ``rsp_top``  clock-to-output (see below)
                             in library ``rsp_top_<mode>_<corner>``
``rsp_<corner>.spef``        the parasitics of the final layout            nothing (the three files are equal)
``rsp_<mode>_<corner>.sdc``  the constraints of ``func``, ``shift`` and    any file or command outside the folder
                             ``capture`` at each corner, in plain values
``pin_order.csv``            the pin table of both edges                   nothing
============================ ============================================= ======================================

A mode's Liberty view and constraints at one corner are written in an OpenROAD session of their own, with only that
corner's libraries loaded. With several corners in one session, the fast view would take the slow corner's
clock-to-output and hide hold misses at the top.

Each Liberty view holds its mode's case analysis and exceptions, so in shift the partition's ports are timed against
``scan_clk`` and only the OCCs' control inputs against the PLL clocks. One view for every mode would keep the PLL
clocks' arcs in shift, where the OCCs stop them, and show false hold misses at the neighbours' registers. Use the view
of the mode that you time. The views are written before the mode's ``set_driving_cell`` is applied, because OpenSTA's
``write_timing_model`` would count the driver's delay into every arc. The command also sets port delays and derates
aside, so the arcs are nominal and you apply the mode's 5% derates at the top. Each clock pin carries the partition's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The clock-to-output arcs hold the late delay
only, so hold on a path out of the partition reads optimistic at the top by the spread of its output paths. The
partition's own sign-off checks that hold against the port budgets.

ASAP7's extraction rules have one RC corner, so the flow's SPEF of the final database serves every corner, and the
three SPEF files are copies of it.

Constraints
~~~~~~~~~~~

The project's constraints count every port delay from the mean clock arrival at the partition's registers, through
a helper of the sign-off tool that adds ``-reference_pin`` to each port delay, and they source one another. You have
neither the helper nor the files that they source. ``flow/handoff_timing.tcl`` therefore reads each mode's constraints on the routed database with its
extracted parasitics, writes them back with ``write_sdc``, and replaces each reference pin by its clock arrival at
that corner. An input's ``-max`` delay gains the late arrival and its ``-min`` delay the early one, and an output's
delays lose them likewise. An output reached only from registers of another clock (``scan_out`` in functional and
capture mode) is timed by its crossing bound, which ignores the reference, so its delay stays as written. The files
then source nothing and name no reference register. ``make handoff-constraints`` compares the plain files with the
project's constraints on the routed database and its SPEF, in every mode at SS, TT and FF. It reads the project's
constraints as ``flow/handoff_timing.tcl`` does and the plain file from the same ``HANDOFF``, each in an OpenROAD
session of its own, and takes the worst setup and hold slack from every input and to every output. It fails where a
slack differs by more than 0.01 ps or where a port has a path under only one of the two.

There is one set for each corner, and each carries its own corner's arrivals, because the arrival at SS is 80 to
100 ps later than at FF. One set at SS would hide hold misses at the inputs at FF, and one at FF would break the
outputs' setup budget at SS. The head of each file lists the arrivals that it carries:

.. code-block:: text

   # Clock arrival at the reference registers, in the port delays
   #   arrival pkt_clk early 250.2 late 289.5 ps

The files keep two kinds of line that name objects inside the partition: case analysis on the OCCs' clock gate
enables, and the 10% derate of the SRAM. They apply as they stand when you time ``rsp.v``. When you time the
Liberty view, drop them, together with ``current_design``.

Estimates
~~~~~~~~~

The SRAM (``fakeram_256x64``) has a typical view only, which every corner reads with a derate of 10%. Every slack of
a path to or from an SRAM in ``rsp.v`` is therefore an estimate, as are the partition's power and IR drop, which take
each SRAM as 2.5 mW. The Liberty views do not rest on it: no path from an input port reaches an SRAM pin, and no
path from an SRAM reaches an output port. The kit's SRAM is an abstract without layout, so its cell in ``rsp.gds`` is
empty and its ten instances must be replaced by the real macro's layout before the chip's DRC and LVS.

Placement and pins
------------------

The partition is a rectangle of 287.928 by 133.650 um with its long edge south. Place every copy in R0, with its
south edge against the port's parser and deparser slices. A mirrored copy (MY) reverses the west-to-east order of the
bus pins, and R180 or MX would turn them away from the slices. Put the origin on a multiple of 0.048 um in x, so
that the pins stay on the top's M5 tracks.

The 1,222 south pins are on M5 at a pitch of 0.192 um (four M5 tracks) from x = 26.748 to 261.180 um. The
handshakes and user bits of both buses sit at the west end, followed by 64 groups, each with ``rx_tdata`` byte k,
``rx_tkeep[k]``, ``tx_tdata`` byte k and ``tx_tkeep[k]``, so that the parser's and the deparser's byte k meet the
partition side by side. The 140 north pins are on M5 at 0.96 um and carry the clocks (``scan_clk`` at the centre,
``core_clk`` and ``pkt_clk`` beside it), the resets, the register port and the test pins.

``pin_order.csv`` has one row a pin:

========== ======================================================================
Column     Meaning
========== ======================================================================
edge       ``south`` or ``north``
index      position along the edge, from west to east
pin        port name, one bit a row
direction  ``input`` or ``output``
x_um       centre of the pin from the partition's west edge
layer      metal layer of the pin (M5)
========== ======================================================================

``flow/pin_order.py`` generates the table from the port list and the die width in ``flow/floorplan_size.mk``, and
the pin placement script places the pins from the same table, so the layout and the table cannot differ. Give the
same file to the slices' owners for their own pin order. ``make do-handoff`` generates it again and fails unless it
equals ``doc/pin_order.csv``, and the read-back compares every pin of ``rsp.lef`` with it.

Route nothing of your own over the partition below M8. Its signals use M2 to M7 and its supply straps are on M7.

Supplies
--------

VDD and VSS are M7 straps, 0.544 um wide every 10.8 um, which run south to north and are the partition's supply
pins. Join them from the M8 straps of your grid. ASAP7's M8 and M9 have no resistance in the platform, so your own
drop analysis needs ``set_layer_rc`` on them.

The static drop limit of 3% a rail is shared between the levels, since the drop of your grid down to the M7 straps
adds to the partition's own. Keep your grid's drop at the partition's straps within 3% less the partition's figure.

==================================== ====================================================================
Item                                 Value
==================================== ====================================================================
partition's drop, fed at every       0.46% (estimate, each SRAM taken as 2.5 mW)
M7 strap
left for the top's grid              2.54% at the partition's M7 straps
==================================== ====================================================================

Clocks
------

``core_clk`` and ``pkt_clk`` are 800 MHz from the core PLL and the port PLL, asynchronous to each other.
``scan_clk`` is 100 MHz from a test pin and is used for shift only. Each PLL clock passes its own OCC inside the
partition. The targets for the insertion delay from the clock pin through the OCC to every flop and macro clock pin
are 350 ps or less, with skew of 80 ps or less, in every mode at every corner.

The port budgets count from the mean clock arrival at the partition's registers, so clock the neighbouring slices'
port registers at that arrival. The arrivals change with every layout, so they are not repeated here: the head of
each hand-off constraint file lists the early and late arrival that its port delays assume, for its own mode and
corner, and each Liberty view gives the range as its clock pins' clock tree paths. Take them from the views of the
release that you integrate. In shift both domains are clocked by ``scan_clk``.

``make clock-tree`` measures skew and insertion delay in every mode and corner of the final layout. Release 1.2, the
signed-off release, meets both targets: at SS its worst figures are 77.2 ps of skew and 335.7 ps of insertion on
``core_clk`` and 48.9 and 317.2 ps on ``pkt_clk``. Release 1.3 misses the skew limit on ``core_clk``, with 103.6 ps
of skew and 357.3 ps of insertion at SS (insertion in shift), between two flops of the descriptor FIFO's word 12
(specification, Clock tree). While that miss stands, balance your tree to the arrivals in the
constraint files of the views that you take rather than to the 350 ps target.

Resets
------

``core_rst_n`` and ``pkt_rst_n`` are asynchronous and active low. The partition synchronizes them itself, in its own
domain and in the other one. Hold each low for at least 32 cycles of its own clock, and for 32 cycles of both fast
clocks (40 ns at 800 MHz) where a reset of one domain alone must empty both crossing FIFOs. Either clock may stop and
run again. If the two resets overlap, keep them asserted together for at least 8 cycles of the slower clock. The outcome
of a shorter overlap is not defined.

At power-up, hold both resets together with both PLLs running, and release ``pkt_rst_n`` with ``pkt_clk`` running
before the control plane writes PARTITION_KEY, PEER_QP_BASE, SEED or TEMPLATE. An access to the packet domain waits
while the packet domain is in reset or ``pkt_clk`` is stopped, and the register port takes no other access
meanwhile. A core reset ends such a wait (interface, Clocks and resets and Registers).

Test
----

In functional mode tie ``test_mode``, ``test_capture_core``, ``test_capture_pkt`` and ``scan_en`` low. For scan,
connect ``scan_in[15:0]`` and ``scan_out[15:0]`` to the chip's scan router:

============ ========== ================
Chains       Clock      Flops a chain
============ ========== ================
0 to 11      pkt_clk    about 830
12 to 15     core_clk   about 710
============ ========== ================

The chains invert, because the ASAP7 scan flop has only an inverted output. ``scan_en`` drives the scan enable of
every scan flop and is timed at ``scan_clk``. ``test_mode`` puts both OCCs under test control and stays high for
the whole test. ``test_capture_core`` and ``test_capture_pkt`` select which OCC pulses in a capture. Set exactly one of
them for each pattern, because with both set neither OCC pulses. The OCC control flops run on the PLL clocks and
are not on the chains, so both PLLs must run during test.

A launch-off-capture pattern runs as follows, in the sequence that the OCC pulse simulation checks:

#. Enter test mode with ``scan_en`` high and ``scan_clk`` running. The first two ``scan_clk`` cycles after
   ``test_mode`` rises reach no flop, because each OCC opens its scan gate only once it has seen its PLL gate
   closed, synchronized to ``scan_clk``.
#. Set the capture enable of the domain under test and shift the pattern in at up to 100 MHz.
#. Hold ``scan_clk`` low and drop ``scan_en``. Each OCC synchronizes ``scan_en`` into its PLL clock in two stages
   and then counts PLL cycles. The selected OCC opens its PLL gate for exactly two cycles, which gives the launch and
   the capture pulse within eight PLL cycles of the fall.
#. Wait at least 40 ns, then raise ``scan_en`` and shift the result out while the next pattern shifts in.
#. To leave test mode, drop ``scan_en`` and then ``test_mode``.

The descriptor FIFO's storage array (2,560 flops on ``core_clk``) is not on the chains. It holds its contents while
``scan_en`` is high, and in test mode the FIFO's output register bypasses it, so no pattern sees an unknown from it.
The scan patterns do not cover the array, its word gates, its decode and its read multiplexer (about 10% of the
cells). Cover them in the chip's functional test, by traffic through the port whose responses are checked.

Each word of the request FIFO and of the packet-domain settings is clocked through a gate whose test enable is
``scan_en``, so that shift pulses pass. In your shift-mode constraints leave ``scan_en`` free, as the hand-off
constraints do. Held at 1 by case analysis, it stops the clock at those gates in OpenSTA and leaves 1,752 chain flops
untimed.

Transmit scheduler
------------------

A packet reset of the partition can cut an egress packet without ``tx_tlast``. The transmit scheduler must therefore
drop an unfinished packet when a new first beat arrives, which is marked by ``tx_tuser[8]`` (Hartland-RSP interface,
Clocks and resets and Egress side band). The IPv4 header checksum of every egress frame is taken from the template as
it was loaded, and the transmit scheduler recomputes it.

A write of a packet-domain setting is applied between frames and acknowledged after that, so while the transmit
scheduler holds ``tx_tready`` low, the control plane's write, and every register access behind it, waits.

Reading the views
-----------------

``make handoff-readback`` (``tests/handoff_readback.sh`` with the same ``HANDOFF``) uses the views as a new user
would, in fresh sessions that read only the hand-off folder and the platform's files. It fails on any error or
warning other than the platform Liberty's own STA-1212, on a missing or empty view, and on an unconstrained or
unclocked endpoint. It runs these steps:

#. It checks that every view is there and that no constraint file sources, reads or names another file.
#. It reads ``rsp.gds`` with KLayout and compares its single top cell and outline with the MACRO and SIZE of
   ``rsp.lef`` and with the frozen die. Every cell of the GDS must have shapes, except the SRAM.
#. It compares every pin of ``rsp.lef`` with ``pin_order.csv`` in edge, layer and position, and checks that VDD and
   VSS are on M7.
#. It times a wrapper (``tests/cases/rsp_handoff_wrapper.v``) in every mode at every corner. The session reads the
   tech and RVT cell LEFs, ``rsp.lef``, the corner's RVT Liberty files and ``rsp_<mode>_<corner>.lib``. The wrapper
   instantiates ``rsp_top`` with a register on each of four port pairs (``rx_tready`` to ``rx_tvalid``,
   ``tx_tvalid`` to ``tx_tready``, ``reg_ack`` to ``reg_req``, and chain 0 from ``scan_out[0]`` to ``scan_in[0]``),
   so every clock has one. Negative slack on a path through those registers fails it.
#. It times ``rsp.v`` with ``rsp_<corner>.spef`` and each mode's constraints at SS, TT and FF. Every driver with a load
   must be annotated, and the block's worst setup and hold slack are reported, not judged.

The wrapper keeps the partition's port names, so each constraint file applies to it as you would adapt it to your
own top. Drop ``current_design``, the lines that name pins or library cells inside the partition, and the lines on
ports that no longer reach the top (here the eight that the wrapper's registers take inside). Clock the registers
that face the partition at the arrivals listed in the file. The read-back does this with ``set_clock_latency`` on
their clock pins, where your tree would balance them. The 27 outputs that ``rsp.v`` ties low (``tx_tuser`` bits 31
to 9 and the zero bits of the BTH offset) have no arc in the Liberty views and are the only unconstrained endpoints
allowed.

The read-back was seen to fail on a LEF with a changed SIZE, a constraint file with a misspelt command, a
constraint file without the input delay of ``rx_tlast``, and a folder without one SPEF. Every step passed on the
release 1.3 candidate's layout, the last one read back, (``make handoff-readback`` in its run's clone, ``runs/release_1_3.rst``), and with the
hand-off files the block's worst slacks equal sign-off's in every mode and corner:

======= ======== ==================================
Corner  Mode     ``rsp.v``, setup / hold WNS (ps)
======= ======== ==================================
SS      func     32.7 / 34.5
SS      shift    892.6 / 34.5
SS      capture  32.7 / 34.5
TT      func     208.5 / 18.6
TT      shift    1,002.1 / 18.6
TT      capture  208.5 / 18.6
FF      func     300.9 / 8.1
FF      shift    1,062.4 / 8.1
FF      capture  300.9 / 8.1
======= ======== ==================================

The sign-off command's notes on closing (ASAP7 at 20,000 cells and more) give flat timing at a top as reading hold
inside a block 4 to 6 ps worse than the block alone. Release 1.3 keeps +2.8 ps at FF by
sign-off; still time hold flat across the partition before tape-out.

The read-back does not run DRC or LVS on the GDS, route to the abstract, time the chip flat, or compare the views'
hold with flat timing. Top-level DRC and LVS need the real SRAM layout first.
