Hartland-RSP responder partition
================================

Hartland-RSP is the RoCEv2 responder of one 400GbE port of an RDMA load-tester chip. It answers up to 2,048
emulated queue pairs at line rate with no host memory behind them: write and send payload is counted and dropped,
and read payload is generated from the virtual address and a per-port seed. The partition is one flat level,
``rsp``, with the top module ``rsp_top``, built in ASAP7 with OpenROAD-flow-scripts and closed at 800 MHz in three
modes. It holds about 95,000 cells and ten ``fakeram_256x64`` SRAM macros.

What you see at the ports and registers is specified in the Hartland-RSP interface document. This document gives the
plan behind it: the clocks and resets, the units and the core pipeline, the rules that the RTL and the models
implement, and the budgets from which the floorplan, clocking and constraints are derived.

Clocks and modes
----------------

============ ========= ========== ==========================================================================
Clock        Period    Source     Contents
============ ========= ========== ==========================================================================
core_clk     1.25 ns   core PLL   request FIFO read side, context pipeline, atomic unit, register block,
                       via OCC A  descriptor FIFO write side
pkt_clk      1.25 ns   port PLL   ingress, decoder, request FIFO write side, descriptor FIFO read side,
                       via OCC B  dispatcher, read engines, ACK generator, arbiter, packet builder with ICRC,
                                  packet-domain settings and counters
scan_clk     10 ns     test pin   scan shift only, through both OCCs
============ ========= ========== ==========================================================================

The three clocks are asynchronous to each other. Every crossing between ``core_clk`` and ``pkt_clk`` is a Gray-pointer
FIFO or a four-phase handshake built from the synchronizer wrapper ``rsp_sync``. The constraints bound each crossing
by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and never by clock groups.

============ ============================ =========================================== ==================================
Mode         SDC clocks                   Case analysis                               Timed
============ ============================ =========================================== ==================================
func         core_clk, pkt_clk            test_mode 0, scan_en 0, scan gates closed   everything at 800 MHz
shift        scan_clk, core_clk, pkt_clk  test_mode 1, scan_en 1, PLL gates closed    chains and test pins at 100 MHz
capture      core_clk, pkt_clk            test_mode 1, scan_en 0, scan gates closed   launch-off-capture at 800 MHz
============ ============================ =========================================== ==================================

The PLL clocks keep running in every mode, so the shift SDC creates ``core_clk`` and ``pkt_clk`` as well, for the OCC
control flops that they clock. The OCC select is held by case analysis on the enable pins of the OCC's clock gates,
and only to 0, because OpenSTA passes no rising edge through an ICG whose enable is held at 1.

Each OCC (``rsp_occ``) is a glitch-free switch made of two clock gates behind ``rsp_clock_gate``, one on the PLL clock
and one on ``scan_clk``, whose outputs are ORed. A gate opens only after the other has closed and its enable has been
synchronized into the gate's own clock. In capture, the PLL gate passes exactly two pulses after ``scan_en`` has
fallen and been synchronized, and only if the OCC's own enable is set and the other OCC's is not. So the two OCCs never
pulse in one pattern, and cross-domain paths keep only their functional maximum-delay bound in capture mode.

Resets
------

``core_rst_n`` and ``pkt_rst_n`` are asynchronous active-low inputs. Each is synchronized by ``rsp_reset_sync`` in its
own domain and drives synchronous resets only, because no ASAP7 scan flop has an asynchronous reset. Each is also
synchronized into the other domain. ``rsp_reset_control`` derives these resets:

======================= ========== ==========================================================================
Reset                   Clock      Asserted while
======================= ========== ==========================================================================
core_halt               core_clk   ``core_rst_n`` (synchronized) is low; the context pipeline grants nothing
                                   and the register block is held
core_reset              core_clk   ``core_rst_n`` is low and the context pipeline has drained
core_crossing_reset     core_clk   either reset is seen in the core domain (hold of the request FIFO's read
                                   side and the register handshake's request)
core_write_hold         core_clk   ``core_crossing_reset``, or ``pkt_crossing_reset`` seen through a two-stage
                                   synchronizer (descriptor FIFO write side)
core_pointer_reset      core_clk   both resets are seen in the core domain (descriptor FIFO write pointer)
pkt_reset               pkt_clk    ``pkt_rst_n`` (synchronized) is low
pkt_crossing_reset      pkt_clk    either reset is seen in the packet domain (hold of the descriptor FIFO's
                                   read side, the register handshake's acknowledge and the ingress)
pkt_write_hold          pkt_clk    ``pkt_crossing_reset``, or ``core_crossing_reset`` seen through a two-stage
                                   synchronizer (request FIFO write side)
pkt_pointer_reset       pkt_clk    both resets are seen in the packet domain (request FIFO write pointer and
                                   the packet-domain settings)
======================= ========== ==========================================================================

Each side of each crossing is held while its domain sees either reset. A held read side discards every entry. Its read
pointer follows the synchronized write pointer, and its output register is dropped. A held write side takes no write,
and it stays held until it has also seen the end of the other side's crossing reset, so no entry is written while the
read side may still discard. The pointers therefore only move forward. No side ever sees the other's pointer jump back,
and neither side can take an entry that a reset emptied, whatever order the synchronizers of the reset and of the
pointers resolve in. The pointers are zeroed only while both resets are seen together, as at power-up, and the read
sides follow the zeroed write pointers.

A reset of one domain alone that lasts 32 cycles of both clocks therefore empties both FIFOs, ``rx_tready`` stays low
while the packet domain sees it, and the descriptor reader takes nothing while it is held. If the other clock is stopped
throughout the reset, that side never holds, and the FIFO that it reads keeps its entries for when the clock runs
(interface, Clocks and resets).

A core reset must not leave a request half done, because the SRAMs keep their contents. A fetch-add whose context
write-back (cycle 4) has happened but whose shadow write-back (cycle 6) has not would advance the expected PSN and lose
the result, and its retry would be answered as a duplicate with the previous atomic's value. So the core first halts:
it grants no new request, lets every granted request finish its context and shadow write-backs, and lets the
posted-write registers drain. The pipeline is six cycles deep and a posted write drains in the cycle after the last
read, so the drain takes at most 10 ``core_clk`` cycles. Only then is ``core_reset`` asserted. Descriptors written
during the drain go to a write side that is already held and are lost. The requester's retry finds consistent state.

The packet-domain settings are reset by ``pkt_pointer_reset``, so a reset of one domain alone leaves them, and the
responses that the packet domain holds across a core reset are built with the settings written before it. MTU and
ACK_COALESCE are core registers and return to their reset values on a core reset, but every READ already counted
carries its own MTU code (see Packet-domain settings).

A packet reset alone loses the packet in progress on both buses. The ingress then discards beats until a first beat
(``rx_tuser[8]``), so the rest of a cut packet is never taken for a request. An egress packet cut by the reset has no
``tx_tlast``, and the transmit scheduler drops it when the next first beat (``tx_tuser[8]``) arrives.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 32 cycles of its own clock, and it empties both FIFOs if it also lasts 32
cycles of the other clock. The longest chain that a reset must complete before it is released is the core halt:

==================================================================== ===================
Step                                                                 core_clk cycles
==================================================================== ===================
synchronization of ``core_rst_n`` (two stages, plus one for phase)   3
pipeline drain and posted-write drain                                10
``core_reset`` held for the synchronous clear of every register      1
margin for the release to be seen after the clear                    2
==================================================================== ===================

That is 16 cycles. The other domain's side sees the reset after three of its own cycles, and its read side then
empties its FIFO within the two cycles that the write pointer takes through the synchronizer. Doubling the 16 cycles
covers a ratio of up to two between the two clocks' actual periods during bring-up. When both resets overlap, a write
side sees both within three of its own cycles and zeroes its pointer one cycle later, and the read side sees the zero
within three of its own cycles, while its hold lasts at least two of its cycles past the later release. An overlap of
4 write-side cycles and one read-side cycle is therefore enough, and the interface asks for 8 cycles of the slower
clock. A shorter overlap can release a read side before the zeroed write pointer reaches it, so its outcome is not
defined. The testbench applies every reset at exactly this minimum, and
also resets of one domain alone with the other clock stopped or slowed to 5 or 20 ns.

Units
-----

=================== ====== ===========================================================================================
Unit                Domain Function
=================== ====== ===========================================================================================
rsp_rx_align        pkt    edge register and skid buffer, first-beat tracking, BTH, RETH and AtomicETH extraction from
                           any offset in the first two beats by a two-stage log shifter
rsp_rx_decode       pkt    opcode classes, drop of ICRC-bad and unsupported packets, payload byte count, request entry
rsp_async_fifo      both   request FIFO (pkt to core, 8 entries) and descriptor FIFO (core to pkt, 16 entries), Gray
                           pointers, a clock gate for each word
rsp_ctx_pipe        core   bank scheduler, context read-modify-write on four banks, posted writes, forwarding, PSN
                           check, NAK state, ACK coalescing, MSN, descriptor credit, halt and drain
rsp_atomic          core   64-bit fetch-add and compare-swap on the shadow macros, replay from the saved original
rsp_regs            core   four-phase register port, MTU and ACK_COALESCE, context and shadow operations, core
                           counters, core side of the register handshake
rsp_pkt_counters    pkt    packet-domain counters and the packet side of the register handshake
rsp_pkt_settings    pkt    PARTITION_KEY, PEER_QP_BASE, SEED and TEMPLATE, a clock gate for each word
rsp_egress          pkt    groups the egress units below
rsp_dispatch        pkt    issue of descriptors to read engines and the ACK generator under the per-QP order rule
rsp_read_engine     pkt    one QP at a time, a queue of two, reads segmented at the MTU of their descriptor
                           (NUM_READ_ENGINES instances)
rsp_ack_gen         pkt    ACK, NAK and atomic acknowledge packets
rsp_tx_arb          pkt    packet arbitration, the ACK generator first, engines round robin, decided a cycle ahead
rsp_tx_build        pkt    header from the template, payload at 512 bits a cycle, ICRC (``rsp_icrc``), output
                           register, frame boundary for a setting write
rsp_occ             each   on-chip clock controller
rsp_reset_control   both   reset synchronization, halt and drain, crossing resets, write holds, pointer resets
wrappers                   rsp_sram_256x64, rsp_clock_gate, rsp_sync, rsp_reset_sync
=================== ====== ===========================================================================================

Request FIFO entries carry only what the core needs: the request class (4 bits), QPN (11), PSN (24), AckReq (1) and
128 bits of data that hold either the virtual address and DMA length of a read or the two operands of an atomic.
Descriptors carry the kind (2), QPN (11), PSN (24), MSN (24), the MTU code of a read (3) and 96 bits of data that
hold the address and length of a read, the original value of an atomic or the syndrome of a NAK, 160 bits in all.
The types are in ``rsp_pkg``.

Memories
--------

=========================== ======================================= ======================================
Macros                      Contents                                Addressing
=========================== ======================================= ======================================
context banks 0 to 3, two   one 64-bit context for each of 2,048    bank ``qpn[1:0]``, macro ``qpn[2]``,
macros each                 QPs                                     row ``qpn[10:3]``
shadow 0                    target word of each shadow index        shadow index, 256 rows
shadow 1                    saved original of each shadow index     shadow index
=========================== ======================================= ======================================

The context word layout is given in the interface document (section Request processing). Per-port settings are
registers, not context fields: MTU and the coalescing threshold in the core domain, and the seed, P_Key, template and
peer QP base in the packet domain (see Packet-domain settings).

The kit's simulation model of ``fakeram_256x64`` ORs a write into the old word, so the project has its own model
(``models/fakeram_256x64.sv``) with the macro's pin names: a synchronous read of one cycle, a write that replaces the
word, and an output that holds while the macro is not enabled.

Core pipeline
-------------

A request is processed in six ``core_clk`` cycles after it leaves the request FIFO.

======= ===================================================================================================
Cycle   Work
======= ===================================================================================================
C1      FIFO output register, bank and row decode, grant, context macro address and enable; a READ's packet
        count and MTU code from the MTU register
C2      context read data registered (the macro's 218 ps clock-to-output, 240 ps with the 10% derate)
C3      forwarding loop: the newest context among C4 to C6 of the same QP, else the C2 data; PSN check and
        update of expected PSN, MSN, coalescing count and NAK state; shadow macro address
C4      context write-back into the macro's posted-write register; shadow read data registered
C5      atomic compute with the shadow word forwarded from the newest C6 result of the same index
C6      shadow write-back into the shadow posted-write registers; descriptor written into the descriptor FIFO
======= ===================================================================================================

Bank scheduler
~~~~~~~~~~~~~~

The request at the FIFO output (or a register operation, which takes precedence) is granted in C1 unless one of
these holds:

* the request granted in the previous cycle was to the same bank and a different QP (the drain slot);
* it is an atomic or a shadow operation, and the request granted in the previous cycle was an atomic or a shadow
  operation on a different QP (the shadow drain slot);
* it is a request, and the descriptor FIFO has no free entry for it and for every request in C2 to C6 that may
  write a descriptor (descriptor credit). A register operation needs no entry, so context and shadow operations
  complete while the egress is stalled;
* the core is halting for a reset.

A request granted in the cycle after a request of the same QP does not read its macro, because its context will be
forwarded in C3. Every other granted request reads its macro in C1.

Posted writes
~~~~~~~~~~~~~

Each macro has a one-entry posted-write register. A write-back in C4 goes into it. It writes into its macro in any
cycle in which the macro is not read, and a new write-back in that same cycle stays in the register. A write-back of
the row that the register already holds replaces it (merge). A read whose row matches the register takes the
register's contents in place of the macro's output. Without this rule, a context that drained just after a read of
the same QP would be lost: with QPs 0, 1, 2, 3 and 0 in consecutive cycles, the first context of QP 0 is in the
register when the second request reads the macro, and has left both the pipeline and the register by the time the
second request reaches C3 (finding S1 of the design review).

Reads of one bank are at least two cycles apart unless they are of one QP, and write-backs of different rows to
one macro are at least two cycles apart. So in any two consecutive cycles the macro is free in one, and the register
never has to hold two rows. An assertion in ``rsp_ctx_pipe`` checks this.

The same rules apply to the two shadow macros one stage later, with the shadow index as the row: the shadow read is
addressed in C3 and the write-back enters the shadow posted-write registers in C6.

Consequences: a bank revisited at any distance keeps one request per cycle, consecutive requests to different QPs of
one bank take two cycles, and back-to-back requests to one QP keep one request per cycle.

Register operations
~~~~~~~~~~~~~~~~~~~

Context and shadow loads and reads from the register port enter C1 as operations, so their order against traffic
on the same QP or shadow index is pipeline order. A context load replaces the context in C3. A shadow load enters the
shadow posted-write register in C6. Reads return the forwarded value.

Register handshake
~~~~~~~~~~~~~~~~~~

Reads of the packet counters, reads and writes of the packet-domain settings and the counter clear cross to the
packet domain by one four-phase handshake. The core side (``rsp_regs``) holds the request, a six-bit select of a
write flag and a five-bit code, and a 32-bit write data register. The packet side (``rsp_pkt_counters``) synchronizes
the request in two stages and holds the acknowledge and a 32-bit value.

========= ====================================================
Code      Register
========= ====================================================
0 to 5    RX_PACKETS to TX_BEATS
7         COUNTER_CLEAR, with the write flag set
8 to 11   PARTITION_KEY, PEER_QP_BASE, SEED_LO, SEED_HI
16 to 26  TEMPLATE0 to TEMPLATE10
========= ====================================================

The core side raises a request only while its synchronized acknowledge is low and the packet side's synchronized
request, returned to the core through a second two-stage synchronizer, is low too. It loads the select and the write
data in the cycle in which the request rises, and in no other, so they stay steady for as long as the packet side can
still see that request. A core reset drops the request while the packet side may still see it high for two of its
cycles, or for as long as ``pkt_clk`` is stopped. Without the returned request, the next access could load a new select
and write data under that old request, so that a SEED_LO write could take a TEMPLATE4 value (design review, finding P3).
The request is held low by ``core_crossing_reset``, so a reset of either domain ends it, and an access still in progress
raises it again after the reset.

In the cycle in which the packet side first sees the synchronized request with its acknowledge low and its hold
released, it loads the value register with the counter or setting that the code selects, or with 0 for a write, and
raises the acknowledge. A setting write waits there for a frame boundary (see Packet-domain settings) and is applied
in the cycle in which the acknowledge rises. The core side completes the access when it sees the synchronized
acknowledge, loads ``reg_rdata`` with the value and raises ``reg_ack``.

The select, the write data and the value are qualified crossings. Each is steady while the synchronized request or
acknowledge that qualifies it is high, and is bounded like a FIFO word (see Crossings).

Packet-domain settings
~~~~~~~~~~~~~~~~~~~~~~

PARTITION_KEY, PEER_QP_BASE, SEED_LO, SEED_HI and TEMPLATE0 to 10 are read by the ingress P_Key check, the packet
builder and its payload generator, all on ``pkt_clk``, so they are held in the packet domain (``rsp_pkt_settings``).
No packet-domain flop reads a core register. The 15 words hold 408 flops, since the template bytes that the builder
fills for every packet (16, 17, 38 and 39) are not stored. Each word is clocked through a clock gate of its own,
opened by a write of that word or by the reset, so its flops need no hold multiplexer. The flops are on the scan
chains, and the gates' test enable is ``scan_en``, as for the request FIFO's words.

The builder forms each beat twice from the settings, once for the ICRC and again at the output (see ICRC), and the
payload generator reads the seed for every beat, so a setting may change only between frames. While a setting write
waits, the builder takes no packet into stage Q. The write is applied once no packet is in stages Q and P and no
first beat is in stages C1 to C3 or the skid register, since those beats are formed again at the output. So each
frame takes its template, P_Key, destination QP and seed from one set of settings, from its first beat to its ICRC.
Stage Q holds the next packet while stage P sends one, so the wait lasts until both have passed stage P and the
last first beat has reached the output register, at most two frames of the largest MTU and a few cycles while
``tx_tready`` is high.

The ingress reads PARTITION_KEY once for each packet, when the header is decoded, four ``pkt_clk`` cycles after its
first beat is taken when the beats arrive back to back.

MTU and ACK_COALESCE stay core registers, read only by the context pipeline. A READ's packet count is taken in C1
from the MTU register, and its MTU code (0 to 4, register values above 4 taken as 4) travels with it to the
descriptor. The read engine segments the READ at that code, never at the register, so its packets always match the
PSN advance that the context pipeline counted, and an MTU write reaches the READs granted after its acknowledge. The
engine decodes the code of both inputs of its load multiplexer, the waiting entry and the pushed descriptor, before
the multiplexer, whose select depends on the arbiter's grant.

Counter clear
~~~~~~~~~~~~~

COUNTER_CLEAR clears the six core counters and the six packet counters. It uses the register handshake with code 7
and the write flag set.

============= ========================================================================================================
Cycle         Action
============= ========================================================================================================
core, IDLE    the address 0x2F0 is decoded into the register number REG_COUNTER_CLEAR (20)
core, ACCESS  for a write with bit 0 set: the six core counters are cleared, and the access moves to the PACKET state
              instead of acknowledging; a write with bit 0 clear is acknowledged at once
core, PACKET  once the synchronized acknowledge and the returned request are low, the request of the handshake is
              raised, and the select is loaded with the write flag and code 7 in the same cycle
pkt           in the cycle in which the synchronized request is first seen with the acknowledge low and the
              handshake out of its hold, code 7 clears the six packet counters, and the acknowledge rises in the next
              cycle with a value of 0
core, PACKET  the synchronized acknowledge completes the access with ``reg_rdata`` 0 and raises ``reg_ack``
============= ========================================================================================================

The clear is a term of the counters' synchronous reset (``reset | clear``), so synthesis joins it to each
counter's reset once, ahead of the reset's buffer tree, and adds no gate per counter bit. Its path from the select
into the packet counters' reset term is bounded by the same maximum delay as the select's path into the value
register.

The packet clear also needs ``pkt_crossing_reset`` low. A core reset drops the acknowledge through that reset while
the request can still be high in the synchronizer, and without the term the counters would be cleared again after
the access had been acknowledged.

In shift mode the clear's gates sit between scan flops and are not seen. In capture mode the clear is ordinary logic
between scan flops of one domain, or a crossing that is not pulsed in the same pattern, as every other crossing.
Resets follow the handshake: a core reset ends the clear, and a packet reset holds both sides of the handshake, after
which the core raises the request again and the clear is repeated (interface, Where requests meet).

Descriptors and latency
~~~~~~~~~~~~~~~~~~~~~~~

Every request that produces a packet writes its descriptor in C6, atomic or not, so the descriptor FIFO takes at most
one write a cycle, in pipeline order. A request reaches the descriptor FIFO 6 cycles after it leaves the request FIFO,
against the limit of 8. An assertion checks this latency for every request. Requests that produce no packet (a write
or send inside a coalescing run, a request dropped in the NAK state) write no descriptor.

Descriptor credit
~~~~~~~~~~~~~~~~~

The pipeline cannot stall after a grant, so a request is granted only if the descriptor FIFO has a free entry for it
and for every request still in C2 to C6 that may write a descriptor. The write side counts free entries from its
own write pointer and the synchronized read pointer. An entry is therefore held from its request's grant until the
read pointer that frees it has come back through the synchronizer:

=============================================================== ================
Step                                                            core_clk cycles
=============================================================== ================
grant in C1 to the descriptor write at the end of C6            6
write pointer through the packet-side synchronizer              2
load into the FIFO's output register, read pointer advanced     1
read pointer through the core-side synchronizer                 2
free-entry count register                                       0 to 1
=============================================================== ================

With both clocks at 1.25 ns the two phase waits add up to one cycle whatever the phase, so an entry is held for 11
core cycles, and 12 when a synchronizer resolves late at nearly coincident edges.
When every request writes a descriptor, as in a stream of single-packet sends that are each acknowledged, one
request per cycle needs 12 entries. With the plan's 8 entries the pipeline reached 727 requests per 1,000 cycles
(finding S5 of the design review). The descriptor FIFO has 16 entries, which leaves four entries for the dispatcher's
own stalls. The request FIFO keeps 8 entries, because its writer does not reserve ahead: an entry is held only for
the pointer round trip of 6 or 7 cycles.

The goal for this stream is at least 990 acknowledged requests per 1,000 core cycles, with single-beat send-only
messages whose QPs rotate over the four banks (so that no two consecutive requests meet in one bank), both clocks at
1.25 ns and ``tx_tready`` high. An acknowledgement is one beat (62 bytes with the ICRC), so the egress keeps up.

The 16 entries of 160 bits do not fit on the chains (see Test), so the descriptor FIFO's storage array is the one
group of functional flops outside the scan chains.

Response order
--------------

Responses to one QP follow its PSN order. The dispatcher takes descriptors in order. A read engine holds one QP at a
time and queues up to two responses behind the one in progress. A descriptor of a QP that an engine holds goes to that
engine's queue, read or acknowledgement alike, so it leaves behind the earlier responses. Any other read takes a free
engine, and any other acknowledgement goes to the ACK generator. A descriptor given to the ACK generator reaches the
arbiter no later than a descriptor given to an engine in a later cycle, so a QP's acknowledgement never falls behind
that QP's next read.

Dispatch blocks every QP while the head descriptor's target has no room, or while a read of a QP that no engine holds
finds no free engine. So one QP's long read does hold up other QPs once its engine's queue is full or all engines are
busy. The descriptor FIFO then fills, the context pipeline stalls and ``rx_tready`` falls. The requester's own
window of outstanding reads bounds how often this happens.

At each packet boundary the ACK generator goes first and the engines share the rest round robin. The arbiter and the
builder's preparation register choose up to two packets ahead, so packets leave back to back, and an acknowledgement
waits at most behind two packets already chosen.

Atomic replay limit
-------------------

Shadow macro 1 keeps only the last original value of each shadow index, and the context has no room for the PSN of
the last atomic. A duplicate atomic is therefore answered with the saved value. This is right for the QP's latest
atomic and wrong for an older one, for example a retried PSN 100 after PSN 101 completed with both acknowledgements
lost. The interface states the limit.

ICRC
----

The ICRC is defined in the interface document. The builder computes it over 64 bytes a cycle in ``rsp_icrc``. The
ICRC string starts eight bytes before the IPv4 header, so the eight bytes of 0xFF are laid over frame bytes 6 to 13.
Frame bytes 0 to 5 are forced to zero and the CRC register starts from 0xFFFFFFFF run backwards through six zero
bytes, a constant, so that every beat is a full 64-byte update. The masked fields are forced to 0xFF. The last beat
is taken with zeros after its last valid byte, and the register is then run backwards over those zero bytes by
constant matrices (steps of 16, 32 or 48 bytes, then 1 to 3, then 4 to 12), which is possible because the reflected
polynomial has its top bit set. Each 512-bit update is split into four partial XOR trees, one register stage apart.

The ICRC is ready three pipeline advances after the last beat. The builder does not delay the 512-bit data for that
time. It delays the 257-bit description of each beat instead and forms the beat a second time at the output, where
the ICRC is inserted into the last beat or a beat of its own. This saves about 760 flops on ``pkt_clk`` against a
three-beat data delay. Both forms read the same settings, which a write changes only between frames (see
Packet-domain settings).

Payload
-------

The payload byte at virtual address ``a`` is byte ``a mod 8`` of ``(a with bits 2:0 cleared) XOR SEED``. A 64-byte
beat that starts at address ``b`` needs the nine aligned words from ``b`` with bits 2:0 cleared onwards, and a byte
rotate by ``b mod 8``. No state other than the address is kept, so the requester can check every byte.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation on cells and nets, early and late,
and 10% on the SRAM macros, which have a typical view only.

Register to register
~~~~~~~~~~~~~~~~~~~~

================================================================= =========
Item                                                              ps
================================================================= =========
period                                                            1,250
setup uncertainty                                                 -30
clock variation: 10% of at most 350 ps of unshared insertion       -35
launch clock-to-output (flop, late derate)                        -65
capture setup (scan flop)                                         -45
left for logic and wires, after their 5% late derate              1,075
the same before derate                                            1,024
================================================================= =========

The RTL is written for about 700 ps of logic per stage at SS, which leaves about 300 ps for wires, buffering and the
growth that placement brings. The forwarding loop of C3, the 64-bit add of C5 and each level of the ICRC and header
shifters are sized to that figure.

SRAM paths
~~~~~~~~~~

======================================================= ========= =========
Item                                                    C1 (in)   C2 (out)
======================================================= ========= =========
period less uncertainty and clock variation             1,185     1,185
launch clock-to-output (flop, or macro 218 ps + 10%)    -65       -240
capture setup (macro 50 ps + 10%, or flop)              -55       -45
left for logic and wire                                 1,065     900
======================================================= ========= =========

C1 carries the grant and the address multiplexer to the macro pins in the channel. C2 carries the macro's output
across the channel to a register and the posted-write capture multiplexer.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, because the neighbouring blocks are clocked with the
same matched insertion delay.

=========================== ========== ======== =================================================
Port group                  Clock      Outside  Left inside the block (less 30 ps uncertainty)
=========================== ========== ======== =================================================
rx_tdata, tkeep, tuser,     pkt_clk    500 ps   720 ps to the edge register, less its setup
tvalid, tlast
rx_tready                   pkt_clk    560 ps   660 ps from its flop to the pin
tx_tdata, tkeep, tuser,     pkt_clk    560 ps   660 ps from the output register to the pin
tvalid, tlast
tx_tready                   pkt_clk    500 ps   720 ps, the load enable of the egress output stage
reg_* inputs                core_clk   500 ps   720 ps
reg_ack, reg_rdata          core_clk   500 ps   720 ps
scan_*, test_*              scan_clk   5 ns     4.7 ns (300 ps uncertainty)
every port in shift         scan_clk   5 ns     4.7 ns
=========================== ========== ======== =================================================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Because the south pins are spread along
the whole edge, the ingress edge register and the egress output register are placed in the south band next to their
byte groups, and ``tx_tready`` drives the egress stage through a buffered tree that fits the 720 ps.

Crossings
~~~~~~~~~

Gray pointers, synchronizer inputs and FIFO words between ``core_clk`` and ``pkt_clk`` are bounded by
``set_max_delay -ignore_clock_latency`` of one period (1.25 ns), with ``set_false_path -hold``. A Gray pointer then
changes at most one bit within a period of the reading clock, and a FIFO word is stable for at least two reading cycles
before the synchronized pointer that qualifies it arrives. A word is written through its own clock gate, whose flops the
clock tree stage brings to the registers' mean arrival, so the word may land up to the tree's skew after its pointer
changes. That leaves over 1 ns of the bound. The select, write data and value of the register handshake are bounded the
same way. The select and write data change only with a rising request, and the packet side samples them at least two of
its cycles after it, under the synchronized request. No setting crosses between the domains outside the handshake, and
the MTU crosses only inside the descriptor.

Clock tree
~~~~~~~~~~

The targets, in every mode at SS, are skew of 80 ps or less and insertion delay of 350 ps or less from the clock pin
through the OCC to every flop and macro clock pin.

=========================================================== ========
Part of the insertion delay                                 ps
=========================================================== ========
trunk from the north-edge clock pin to the OCC (M6 and M7)   40
OCC clock gate and OR gate (SLVT)                           45
tree from the OCC to the leaves, clock wire on M5, SLVT      230
margin                                                      35
total                                                       350
=========================================================== ========

An LVT tree of this size gives about 300 ps, which with the OCC and trunk exceeds the cap (finding R8), so the clock
script names SLVT cells for the clock buffers and the OCC.

The tree builder would put the word gates of the FIFOs and of the packet-domain settings on a tree of their own beside
the registers' tree, behind a split buffer and delay buffers, which added about 75 ps to every register's insertion
delay. ``flow/word_gates.tcl`` removes that tree and the split, with any branch of it that ends only in the tree
builder's dummy loads (one such delay chain, left on the root, kept the split buffer in every ``pkt_clk`` register's
path, about 27 ps), takes the middle level out of each word's own tree,
gives the gates the OCC gates' cell (ICGx2, SLVT), and clocks each unit's gates (the request FIFO, the descriptor FIFO
and the settings) from a buffer of their own, hung on the register tree at the net whose arrival brings the words' flops
closest to the registers' mean arrival. The gates' branch still spreads the ``core_clk`` arrivals: in the release 1.1
run its skew was 77.0 ps and its insertion delay 335.6 ps at SS, against 27.2 and 283.0 ps in release 1.0, so the margin
under the table above was about 14 ps. In release 1.3 the tree misses the skew limit on
``core_clk``: 103.6 ps of skew and 357.3 ps of insertion at SS (insertion in shift), between two flops of the descriptor FIFO's
word 12. That word's gate drives its 16 leaf buffers from one buffer over a net of 62 by 31 um, and the far leaves'
inputs see 265 ps of slew at SS. The routed tree also clocked the bank 2 and 3 SRAMs after every flop in the first
release 1.3 run (by up to 14.5 ps), because their buffers shared a leaf-level net that ran 110 um or more east on M4. The post-route repair now gives
such SRAM buffers a branch buffer of their own (``flow/clock_leaves.tcl``, ``flow/eco.tcl``), which brought them from
311.9 to 329.0 ps down to 288.3 to 293.6 ps, within the flops' range, and without word 12 the rest of ``core_clk`` spread
over 66.5 ps (Runs, settings crossing). The flow's Vt order is LVT, RVT, SLVT, so flops and hold buffers are LVT, and SLVT stays well below the 32% limit.

Sizing
------

The plan's estimate was 50,000 cells and 14,300 flops. The planned size is the trial synthesis at
``NUM_READ_ENGINES`` 4, 87,618 cells. The estimate left out the width of the ICRC trees, the 64-byte header
shifters, the payload generator and the enable multiplexers of the wide registers. An estimate is not a limit. The
locked ceiling is 100,000 cells.

The flop caps come from the scan limit of 900 flops a chain: 12 chains on ``pkt_clk`` (10,800 scan flops) and 4 on
``core_clk`` (3,600). The OCC control flops, the descriptor FIFO's storage array (2,560 flops) and the spare flops
stay off the chains and are not counted against the caps. Release 1.3 synthesizes to 85,675 cells and
11,530.4 um2, and its final layout has 9,889 scan flops on ``pkt_clk`` (12 chains of 824 and 825) and 2,840 on
``core_clk`` (4 chains of 710), which leaves 911 and 760 flops under the caps (Runs, settings crossing).

``NUM_READ_ENGINES`` is 4. Four engines carry the egress goal: long reads on four QPs keep the egress at 1,000 beats
per 1,000 cycles in the workload run. Each further engine costs about 2,800 cells, 456 flops and 330 um2 of
standard cells, mostly its two waiting descriptors (the difference between syntheses at 8 and at 4 engines of the
first RTL; Runs, placement at four read engines). That is about one point of starting utilization, which the frozen
outline does not have (see Floorplan).

To keep ``core_clk`` inside its cap, the descriptor carries the NAK syndrome in its data field, and the four template
bytes that the builder fills for every packet are not stored. The descriptor is 160 bits wide, including the MTU
code of each READ.

Floorplan
---------

The outline is frozen at RTL freeze, because the pin order given to the neighbouring blocks assumes it. It was sized
then from the synthesized area at 53% utilization and an aspect of about 2.2 to 1, with the long edge south, and
``flow/floorplan_size.mk`` holds it:

================================================ ===================
Item                                             Value
================================================ ===================
standard cells at RTL freeze, flops as SDFH      12,417 um2
macros, 10 x 16.72 x 42 um                        7,022 um2
core at 53%                                      36,678 um2
core, rounded to rows and sites                  283.608 x 129.330 um
die, with 2.16 um for the pins on each side      287.928 x 133.650 um (38,481.6 um2)
================================================ ===================

The words of both crossing FIFOs and of the packet-domain settings are clocked through gates of their own, so their
flops need no hold multiplexer; in the synthesis that keeps the hierarchy (``make area-table``) those multiplexers
were about a third of the descriptor FIFO's area. Release 1.3 starts at 53.0% in the frozen outline, at the target
with no margin, so an RTL change that adds area is checked with ``make floorplan-start`` before a release run.

The descriptor FIFO's words, their gates and its output register are placed in a region of the middle band
(x 150 to 210 um, y 58 to 86 um, ``flow/fifo_region.tcl``), between the context pipeline's descriptor write above
and the dispatcher below. Left free, the placer spread each word along the macro row after the context pipeline's
bits (x 58 to 254 um), which made every word's gated clock net span the block and carried the read data far
to its readers.

The macros form one row along the north edge in five pairs, from west to east: bank 0, bank 1, shadow 0 and 1,
bank 2, bank 3. Each pair is placed R180 (west) and MX (east), so that both pin edges face the pair's channel and the
clock, enable and address pins sit at the channel's south end, next to the logic. The channels are 23.3 um wide and
hold rows with taps, with a 1 um keep-out around every macro. The context pipeline and atomic unit are placed south of
the macro row, the crossing FIFOs and engines in the middle band, and the ingress and packet builder along the south
pins.

The south edge carries 1,222 pins on M5 at a pitch of 0.192 um (four M5 tracks), from x = 26.7 to 261.2 um, in the
order of ``doc/pin_order.csv``: the handshakes and user bits of both buses at the west end, then 64 groups, each with
``rx_tdata`` byte k, ``rx_tkeep[k]``, ``tx_tdata`` byte k and ``tx_tkeep[k]``. ``flow/pin_order.py`` generates the table
from the port list and the die, and the pin script places the pins from the same table. The north edge carries the
140 clock, reset, register and test pins at 0.96 um, with ``scan_clk`` at the centre and ``core_clk`` and ``pkt_clk``
beside it.

The power grid has M1 and M2 rails, M5 straps (0.12 um every 5.4 um) that cross and join the macros' M4 supply
stripes, M6 straps (0.288 um every 5.4 um) and M7 straps (0.544 um every 10.8 um), which are the block's supply pins.
The M6 to M7 vias use a cut pitch of 0.078 um. Nothing is placed or routed above M7.

Spare cells
~~~~~~~~~~~

The layout carries spare gates and flops, so that a functional fix after the masks are made can be made in metal and
via layers alone. Such an ECO reconnects spare inputs from their tie net to the fix's nets and spare outputs to
its loads, and leaves every cell where it stands. Its route is incremental, and like the base route and the
post-route fix-up it fails while the router leaves any violation (``flow/route_check.tcl`` and
``require_clean_route`` in ``flow/eco_procs.tcl``), because sign-off's DRC and LVS need not catch what the router
left. Sign-off then judges it with a ``[frozen]`` table that keeps
``base_layers`` and names the spares that it used under ``except``. Every spare cell and tie cell has a name that
begins with ``spare_``, then its cluster and its kind (``spare_regs0_NAND2x1_2``, ``spare_fill3_flop_pkt``,
``spare_ack0_tie_1``).

The count follows from the one functional change made to this block so far, the counter clear of release 1.2. It
needed 34 cells: an address decode of AND4, AND5, NOR3 and OR5 gates, 2-input AND, OR, NAND and NOR gates, AO21
gates, an inverter, and seven reset-tree buffers (five BUFx5, a BUFx6f and a BUFx2) on branches of 28 to 75 loads,
all within about 35 um of the register block and the packet counters. Its release also added 12 hold buffers, but
those came from raising the hold margin over the whole block, not from the clear, and none of them is in the
register block or the counters. One change of that kind must be possible within a short wire of where it lands, so
the register block's control and counters and the packet counters get six register clusters, with 18 tree-size
buffers between them, and the rest of the rows get logic clusters at about 20 um from most cells. The mix follows
the kinds that the netlist uses most, at a size that drives a typical net of its region:

======================== ======= ============ ============================================================
Cell                     Logic   Register     Use
                         cluster cluster
======================== ======= ============ ============================================================
NAND2x1 (RVT)            3       3            general logic
NOR2x1 (RVT)             2       2            general logic
INVx1 (RVT)              3       3            inversion, the select of a multiplexer
AOI21x1, OAI21x1 (RVT)   2 + 2   2 + 2        and-or logic
AO21x1, AND2x2, OR2x2    1 each  1 each       the clear's kinds
XNOR2x2 (RVT)            1       1            compares and parity
AO22x1 (RVT)             1       1            a multiplexer with an inverter (the library has no MUX cell)
BUFx2 (LVT)              3       3            hold and repair buffers of the change itself
BUFx5 (LVT)              0       3            reset and enable tree branches of 28 to 75 loads
AND4x1, AND5x1, NOR3x1,  0       1 each       wide decodes
OR5x1 (RVT)
SDFHx1 (LVT)             0 to 2  0 to 2       a flop of each domain whose tree reaches the cluster
TIELOx1                  3       3            ties of every spare input, at most 30 inputs a tie
======================== ======= ============ ============================================================

A logic cluster holds 20 gates and a register cluster 27, with up to two flops and three tie cells. The clusters
are placed from the data flow first. The registers of each unit below are divided into groups by k-means on their
places, and a cluster is placed at the centre of each group:

=============================================== ======== ========= ===============================================
Registers                                       Kind     Clusters  Reason
=============================================== ======== ========= ===============================================
register block control and core counters        register 4         register decode, core counters, register
(``u_regs``: state, access, ``reg_*``,                              handshake
counters, operation)
packet counters (``u_pkt_counters``)            register 2         the counters and their reset tree
ingress decoder (``u_rx_decode``)               logic    1         request classification
ingress alignment (``u_rx_align``)              logic    1         header alignment control
context pipeline (``u_ctx_pipe``)               logic    2         forwarding and PSN checks
atomic unit (``u_ctx_pipe/u_atomic``)           logic    1         fetch-add and compare-swap control
dispatcher (``u_egress/u_dispatch``)            logic    1         descriptor dispatch
read engines (``u_egress/g_engine*``)           logic    1         segmentation
ACK generator (``u_egress/u_ack_gen``)          logic    1         coalescing and NAK
egress arbiter (``u_egress/u_tx_arb``)          logic    1         packet arbitration
packet builder (``u_egress/u_tx_build``)        logic    2         header and ICRC control
=============================================== ======== ========= ===============================================

A channel of the macro row that the north pins do not cross, and that holds at least 100 cells, gets a logic
cluster at its cells' centre: the channel of bank 3, between x 246 and 269 um. Fifteen logic clusters then fill the
south and north bands (below and above the middle of the free rows, y = 46 um). Each goes to the point of a grid of
28 by 19 um that lies farthest from every cluster placed so far, among the points with at least 100 cells within
16 um, so the count is the same on any placement. No two clusters are placed within 12 um of each other.

No cluster's cells lie within 5 um of a macro, where the macros' pins meet the logic, in the channels under the
north pins (x 75 to 208 um), which carry those pins' wires, within 8 um of the south edge, where the port buffers sit
under the pin row, or in the descriptor FIFO's region, whose gated words must stay together. A site that falls in
one of those areas moves to the nearest free point. ``flow/spare_plan.tcl`` holds the mix, the units and these
distances, and the stage fails if a cluster ends in a kept area after legalization.

On the trial placement of the folded RTL the plan gives 33 clusters (17 from the data flow, one in a channel and 15
that fill; 15 in the south band and 18 in the north), 845 cells and 85 um2, or 1.0% of the design's cells and 0.23
points of utilization. 95% of the standard cells below the macro row lie within 21 um of a cluster, and all of them
within 39 um (the farthest sit in the descriptor FIFO's region). The 10,400 cells in the macro row's channels,
mostly the context pipeline's and the atomic unit's, lie within 66 um, 95% of them within 48 um, because the
channels under the north pins take no cluster. A fix there pays a longer wire. A spare 20 um from a change's
ideal place adds up to 40 um of M2 and M3 wire, about 27 ps on a 2-input gate at SS, so a change on the register
port's paths, which keep about 20 ps of setup slack, must take the spares of the register block's clusters.

A cluster's cells are placed in two rows from its site and legalized with the design. The gates and tie cells are
``dont_touch``, so that no repair resizes, buffers or removes them, and their outputs are left open. The spare flops
are not ``dont_touch``, because the tree builder stops on such a flop. A cluster gets a flop of a domain only where
at least 20 flops on that domain's root net, one tree leaf's worth, lie within 15 um of its site, so that no spare
flop stretches a tree or hangs on a gated FIFO word's branch. The flop's clock pin is connected to the domain's root
net before the clock tree is built, so that it is an ordinary, balanced sink of that tree and counts in the skew and
insertion figures. Its D, scan input and scan enable are tied low, and it is on no chain. A fix that uses it as a new
flop connects D and its output, and the flop stays off the scan patterns unless the fix also re-stitches a chain in
metal, which the ECO's own test must then cover.

The stage runs after the scan chains are stitched and before the clock tree (``make spares``, ``flow/spares.tcl``),
finds the units' registers, the domains' root nets, the channels and the north pins by query, writes the clusters'
places to its report, and fails if the plan's cluster count is not met. ``make spare-check`` holds the final layout
to the plan: the count of each kind in each cluster, every cluster present, legal, together and out of the kept
areas, every input tied to the cluster's tie cells, every output open, each flop's clock traced through the tree to
its domain's root, and no spare on a chain. For a later ECO, ``SPARES_USED`` names the spares that it used, which the
check then holds only to their kind and place.

Test
----

Every functional flop except the descriptor FIFO's storage array is a scan flop. Synthesis maps flops to DFFHQN
(DFFHQx4, which has no scan twin, is barred), and ``flow/scan_swap.tcl`` swaps each for SDFH by odb, with ``scan_en`` on
every SE pin. The 16 chains (12 on ``pkt_clk``, 4 on ``core_clk``, at most 900 flops each) are stitched by location in
the project's own odb script, because the flow's scan insertion adds no lockup latches. SDFH has only QN, so the chains
invert. No chain ends on a synchronizer stage or on a source register of a crossing listed in the sign-off
configuration, since the scan output would add a load to the stage or a path that the crossing check judges under that
crossing's scheme. Crossings whose destinations leave out ``scan_out`` are exempt. Both the stitching and the reorder
after the clock tree move the nearest allowed flop to the end, and either stage fails if a chain still ends on such a
register. The OCC control flops run on the raw PLL clocks and stay off the chains.

The descriptor FIFO's storage array (16 entries of 160 bits, 2,560 flops on ``core_clk``) stays plain DFFHQN, each
word behind its own clock gate with the test enable tied low. The chains hold at most 14,400 flops, and the scan
flops already numbered 13,851 with the plan's 8 entries of 157 bits, of which the array took 1,256. With the whole
array off the chains, release 1.3 has 2,840 scan flops on ``core_clk`` and 9,889 on ``pkt_clk`` (see Sizing).

Two rules keep the array from spoiling the patterns. The array is not written while ``scan_en`` is high, so the word
gates stay closed in shift, which leaves the contents alone and does not toggle them. In test mode the FIFO's output
register loads the write-side word (the descriptor that C6 presents) in place of the array's word. Without this bypass,
a ``pkt_clk`` capture that loads the output register would take an unknown word, and the first pulse would carry X into
the dispatcher's decode and every engine queue behind it. The write-side word comes from ``core_clk`` scan flops, which
stay still in a ``pkt_clk`` capture because the two OCCs never pulse in one pattern. The crossing timing of the bypass
is the functional bound of one period.

The scan patterns therefore do not cover the array, its word gates, its write-enable decode, its 16-to-1 read
multiplexer, or the descriptor bits whose only load is the array. The FIFO holds 8,927 cells in the synthesis that keeps
the hierarchy, about 10% of its 91,392 cells, and nearly all of them are in that gap. Descriptors of every kind pass
through the array in normal operation, so the chip's own traffic tests exercise it, but those tests are not graded for
fault coverage. The gap is listed in the README.

The only functional clock gates are the word gates of the two crossing FIFOs (8 on ``pkt_clk``, 16 on ``core_clk``)
and of the packet-domain settings (15 on ``pkt_clk``). The words of the request FIFO and of the settings are on the
chains, so their gates' test enable is ``scan_en`` and every shift pulse passes. Note that
holding ``scan_en`` at 1 by case analysis stops the clock at those gates in OpenSTA, so the shift constraints leave
``scan_en`` free. The other wide registers load only on a handshake without a gate, since a gate per group would add
skew and delay inside the 80 ps and 350 ps clock targets. The OCCs hold four more clock gates. Every gate is an ICG
cell behind ``rsp_clock_gate``.

Verification
------------

The self-checking top-level testbench (``tb/rsp_tb.sv``) was written from the interface document, apart from the RTL,
and checks every egress frame byte by byte against a transaction-level reference model (``tb/rsp_ref_model.sv``).
Responses are compared per QP in order, since the order between QPs is free. It runs at the real periods, with
``core_clk`` and ``pkt_clk`` at 1.25 ns and a phase offset between them and ``scan_clk`` at 10 ns, and each run has a
watchdog.

=================== ==========================================================================================
Run                 Contents
=================== ==========================================================================================
workload            sustained traffic; ``requests_per_kcycle``, ``acked_requests_per_kcycle`` and
                    ``egress_beats_per_kcycle``; review cases R4, R5 and R10; consecutive requests to different
                    QPs of one bank; the activity for power
reads               reads at MTUs 256, 1,024 and 4,096, first, middle, last and only packets, pad, zero length,
                    PSN wrap inside a read, a first address step that carries from the MTU bit up to bit 63 on
                    every engine at once, SEED written under read responses, MTU written while reads wait at
                    the egress
writes              write and send messages, coalesced ACKs every N packets and at message end, AckReq, N of 0 and 1
atomics             fetch-add, compare-swap hit and miss, duplicates, atomic enable clear, a shared shadow index,
                    R1, R6 and R12
sequence            PSN wrap at 2^24, one NAK per gap, NAK state exit, duplicates of every kind
drops               ICRC-bad, unsupported and malformed packets, a packet cut by a first beat
backpressure        random ``tx_tready`` and ingress gaps on both buses
registers           every register, context and shadow loads and reads, counters, loads against traffic,
                    settings written under acknowledged sends and while ``tx_tready`` is held low, the packet at
                    which the ingress meets a PARTITION_KEY written while sends arrive
reset_core          core reset alone in mid-traffic at the minimum length, access in the first cycle after it,
                    core resets while responses leave, with ``pkt_clk`` stopped and with it at 20 ns from random
                    points of its cycle, a waiting setting write ended by a core reset (request dropped or held,
                    ``pkt_clk`` stopped at 1 to 12 cycles into the write, the bus left at another access)
reset_pkt           packet reset alone, mid-packet on both buses, resynchronization on the first-beat bit, a
                    setting written while the reset is held, with ``core_clk`` stopped and with it at 5 and 20 ns
                    from random points of its cycle, clears issued while the reset is held
reset_both          both resets, overlapping, from a random state, swept over each cycle of a crossing
pipeline            pipeline hazards: QPs 0, 1, 2, 3 and 0, same-QP and same-bank runs, model counterexamples
=================== ==========================================================================================

The limit of 8 core cycles from the request FIFO to the descriptor FIFO is checked by an assertion in
``rsp_ctx_pipe``, which compares a cycle stamp carried through the pipeline at every descriptor write. The two-cycle
rule for one bank is measured by the figure ``same_bank_requests_per_kcycle`` (500 expected).

The figure ``acked_requests_per_kcycle`` is measured in the workload run, because the sign-off command takes at most
twelve runs. The bench offers single-beat SEND Only packets, with the BTH at offset 0, to 16 QPs in turn, so that
consecutive requests rotate over the four banks, and holds ``tx_tready`` high. Every packet is a whole message, so
each request writes a descriptor and gets an ACK of its own that coalescing cannot merge. From 200 core cycles after
the first ACK, the bench counts over 2,000 ``core_clk`` cycles the ACKs that leave the egress and match the reference
model. ACKs are counted rather than grants because the goal is stated for answered requests and a grant cannot be
seen at the ports. In steady state the two rates are equal. The run fails if the ingress runs out of requests inside
the window. The goal is 990.

The replay rules and the pipeline were model-checked in Murphi before the RTL was complete (see the models document).

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. Every bench run, the test-mode bench, the OCC
pulse count, the four-state reset run and the scan flush pass on it, and the benches cover 99.7% of its lines and
99.1% of its branches. A later RTL change needs a reason from a report, a review finding or a failing test, written
in its commit message.

The RTL has changed six times since the freeze, each for a reason from a report or a review:

* The descriptor FIFO has 16 entries with its storage array off the chains (review finding S5 and the review of
  that change), because the acknowledged message stream reached only 727 requests per 1,000 cycles.
* Cycle 2 selects the macro's read data by a one-hot register of its own, because the placed design missed setup
  by 2.2 ps from ``qpn2``, whose fan-out to the next grant's compares delayed the read data multiplexer.
* The opcode bit that is set in every register operation, and the two low bits of the ICRC's last-beat count,
  which are the same for every packet, are no longer stored. Synthesis replaced those registers by constants, and
  the comparison of the netlist with the RTL could not pair them.
* Every storage word of both crossing FIFOs is clocked through its own gate, and its flops have no hold
  multiplexer, because the floorplan check reported a starting utilization of 55.0% against 53% and the area table
  by module showed the descriptor FIFO at 1,824 um2 (review of the area recovery, findings A1 to A6).
* The counter clear (COUNTER_CLEAR), which release 1.2 added as an ECO on the release 1.1 layout, is part of the RTL
  from release 1.3. A block that goes into a further tape-out carries its ECOs in its RTL, so release 1.2's ECO is
  folded in as the next base. The behaviour in the interface document is unchanged.
* The per-port settings other than MTU and ACK_COALESCE are held in the packet domain and written through the
  register handshake at a frame boundary, each READ carries the MTU code that counted it, and a held read side of
  either FIFO follows the write pointer instead of clearing its own. The packet domain had read the settings live
  across the crossing, so a write or a core reset could give a frame whose ICRC or payload did not match its bytes,
  and a reset of one domain alone with the other clock slow or stopped let the other side take a stale FIFO entry
  (review of the packet-domain settings, findings P1 to P7).
