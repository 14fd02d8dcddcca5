Hartland-RSP interface
======================

The responder answers RoCEv2 requests for one 400GbE port. It takes request packets from the port's receive parser
on an AXI4-Stream bus, keeps the state of 2,048 emulated queue pairs (QPs) in SRAM, and sends acknowledgements,
negative acknowledgements, read responses and atomic acknowledgements to the port's transmit scheduler on a second
AXI4-Stream bus. Write and send payload is counted and dropped. Read payload is generated from the virtual address
and a per-port seed, so that the requester can check it. A register port gives the control plane access to the
per-port settings, the contexts, the atomic words and the counters.

This document gives what you see at the ports and registers. Everything a testbench needs to predict the outputs is
stated here once.

Ports
-----

The top module is ``rsp_top`` with one parameter, ``NUM_READ_ENGINES``, the number of read engines, which is 4.
The ENGINES register reads it.

================== ===== ====== ============= ==============================================================
Port               Dir   Width  Clock         Function
================== ===== ====== ============= ==============================================================
core_clk           in    1                    core clock, 800 MHz, from the core PLL
pkt_clk            in    1                    packet clock, 800 MHz, from the port PLL
scan_clk           in    1                    scan shift clock, 100 MHz, from a test pin
core_rst_n         in    1      asynchronous  core domain reset, active low
pkt_rst_n          in    1      asynchronous  packet domain reset, active low
rx_tdata           in    512    pkt_clk       ingress data, frame byte ``i`` of a beat in bits ``8i+7:8i``
rx_tkeep           in    64     pkt_clk       ingress byte enables
rx_tuser           in    32     pkt_clk       ingress side band, see `Ingress side band`_
rx_tvalid          in    1      pkt_clk       ingress valid
rx_tlast           in    1      pkt_clk       last beat of an ingress packet
rx_tready          out   1      pkt_clk       ingress ready, driven from a flop
tx_tdata           out   512    pkt_clk       egress data, same byte order as ingress
tx_tkeep           out   64     pkt_clk       egress byte enables
tx_tuser           out   32     pkt_clk       egress side band, see `Egress side band`_
tx_tvalid          out   1      pkt_clk       egress valid
tx_tlast           out   1      pkt_clk       last beat of an egress packet
tx_tready          in    1      pkt_clk       egress ready
reg_req            in    1      core_clk      register request, four-phase handshake
reg_write          in    1      core_clk      1 for a write, 0 for a read
reg_addr           in    32     core_clk      byte address
reg_wdata          in    32     core_clk      write data
reg_ack            out   1      core_clk      register acknowledge, driven from a flop
reg_rdata          out   32     core_clk      read data, valid while reg_ack is high
test_mode          in    1      static        1 in scan shift and capture
test_capture_core  in    1      static        lets the core_clk OCC pulse in capture
test_capture_pkt   in    1      static        lets the pkt_clk OCC pulse in capture
scan_en            in    1      scan_clk      scan shift enable
scan_in            in    16     scan_clk      scan chain inputs
scan_out           out   16     scan_clk      scan chain outputs
================== ===== ====== ============= ==============================================================

In functional mode, hold ``test_mode``, ``test_capture_core``, ``test_capture_pkt`` and ``scan_en`` at 0. Scan
chains are stitched after synthesis, so ``scan_out`` is driven low in the RTL.

Both AXI4-Stream buses follow the usual rules: a beat moves on a rising edge of ``pkt_clk`` with valid and ready
both high, and the sender holds data, keep, user and last steady while valid is high and ready is low. Within a beat
``tkeep`` is contiguous from byte 0, and only the last beat of a packet may have bytes disabled. Frame byte ``j``
lies in beat ``j / 64`` at byte position ``j mod 64``. Multi-byte header fields are big-endian (network order).

Clocks and resets
-----------------

``core_clk`` and ``pkt_clk`` are asynchronous to each other. Both may run at any period down to 1.25 ns. Either clock
may stop and run again, also while a reset is asserted. The testbench runs them at 1.25 ns with a phase offset.

Each reset is synchronized in its own domain and also into the other domain. While a domain sees either reset, its side
of the request FIFO, the descriptor FIFO and the register handshake is held. A held side discards every entry of the
FIFO that it reads, and a side that writes a FIFO takes no write while it is held or still sees the other side's hold.
So no FIFO entry is taken twice, and none is taken after a reset has discarded it.

Hold each reset low for at least 32 cycles of its own clock. This covers the two-stage synchronizers, the 10-cycle drain
of the core pipeline and the clearing of the domain's own logic. A reset of either domain alone that also lasts 32
cycles of the other clock (40 ns in all with both clocks at 800 MHz) holds the other domain's side too and empties both
FIFOs. The two resets may be asserted and released in any order. If they overlap, they must be asserted together for at
least 8 cycles of the slower clock, which empties both FIFOs and returns the packet-domain settings (PARTITION_KEY,
PEER_QP_BASE, SEED_LO, SEED_HI and TEMPLATE0 to 10) to their reset values, as at power-up. The outcome of a shorter
overlap is not defined.

A reset of one domain alone may last fewer than 32 cycles of the other clock, because that clock is slow or stopped.
The FIFO that the other domain reads may then keep some or all of its entries, which are delivered once and in order
when that clock runs.

* With ``pkt_clk`` stopped throughout a core reset, the packet side never holds. The descriptor FIFO keeps its
  entries, whose responses are sent when ``pkt_clk`` runs again, and the core side empties the request FIFO, the
  request in its output register included. The reset still ends a register access that waits for the packet domain
  (see `Registers`_).
* With ``core_clk`` stopped throughout a packet reset, the core side never holds. The request FIFO keeps its
  requests, which are served when ``core_clk`` runs again, and the packet side empties the descriptor FIFO.

Core reset alone (``core_rst_n`` low)
  The core stops taking requests. Every request already granted in the context pipeline finishes its context and
  atomic write-backs, and the posted writes reach the SRAMs, within 10 ``core_clk`` cycles. Then the core logic is
  reset. Descriptors produced during this drain are discarded, so their responses are lost, but the contexts and
  atomic words stay consistent, and a retried request is answered as a duplicate. The SRAMs keep their contents.
  Every core register returns to its reset value. The packet-domain settings keep their values, so the responses
  that the packet domain holds across the reset are built with the settings written before it, and each read
  response among them is segmented at the MTU that counted it. ``reg_ack`` is low and ``reg_req`` is ignored while
  the core is in reset. A ``reg_req`` that is high in the first cycle after the reset ends is served.
  The packet domain keeps running and sends the responses that it already holds, but ``rx_tready`` stays low
  while the packet domain sees the reset. A request whose last beat was taken shortly before the reset and had not
  yet entered the request FIFO is lost. If the reset lasts fewer than 32 ``pkt_clk`` cycles, because ``pkt_clk`` is
  slow or stopped, such a request may instead be served after the reset, with the core registers at their reset
  values, while the requests that had entered the request FIFO are lost. Either way no request is served twice and
  each QP's requests stay in order, so the requester recovers as from a lost packet. A packet whose last beat is
  taken while ``core_rst_n`` is low may also be lost (it is still counted in RX_PACKETS). A packet whose last beat
  is taken after the reset has ended is always served.

Packet reset alone (``pkt_rst_n`` low)
  The packet domain is reset: ingress state, read engines, ACK generator, packet builder and the pkt-domain counters.
  The packet-domain settings keep their values. A packet being received is lost. An egress packet being sent is cut
  off without ``tx_tlast``. The transmit scheduler must drop an unfinished packet when a new first beat
  (``tx_tuser[8]``) arrives. Responses in flight are lost, and the requester's retries are answered as duplicates.
  ``rx_tready`` is low while the packet domain sees either reset, and ``tx_tvalid`` is low while the packet domain
  is in reset. After the reset, the ingress discards beats until it sees a beat with the first-beat
  bit (``rx_tuser[8]``) set. The contexts are not changed by a packet reset.

Both resets
  Both of the above, and the packet-domain settings return to their reset values. At power-up, hold both resets
  together for the minimum length with both clocks running, and release ``pkt_rst_n`` with ``pkt_clk`` running
  before you write the packet-domain settings, whose writes wait for the packet domain. The SRAM contents are
  undefined at power-up, so load the context of every QP and the atomic words of every shadow index that the
  traffic uses before sending requests.

Ingress
-------

Ingress side band
~~~~~~~~~~~~~~~~~

=========== =========== ===========================================================================
Bits        Beat        Meaning
=========== =========== ===========================================================================
6:0         first       byte offset of the BTH from the first byte of the packet, 0 to 88; ignored on other
                        beats
7           last        ICRC good: the parser found the packet's ICRC correct; ignored on other
                        beats
8           every       first beat of a packet
31:9                    ignored
=========== =========== ===========================================================================

Request packets
~~~~~~~~~~~~~~~

The BTH starts at the offset given in ``rx_tuser[6:0]``. The bytes before it (Ethernet, IP and UDP headers) are not
read. The headers used are:

=============== ===== ======================================================================================
Header          Bytes Fields used (byte offset within the header)
=============== ===== ======================================================================================
BTH             12    opcode (0), TVer (1, bits 3:0), P_Key (2-3), destination QP (5-7), AckReq (8, bit 7),
                      PSN (9-11), pad count (1, bits 5:4)
RETH            16    virtual address (0-7), DMA length (12-15); R_Key (8-11) is not checked
AtomicETH       28    swap or add data (12-19), compare data (20-27); virtual address and R_Key are not used
=============== ===== ======================================================================================

The supported opcodes are:

======== ================= ============ ============================================
Opcode   Request           Header after Notes
======== ================= ============ ============================================
0x00     SEND First        none         payload counted and dropped
0x01     SEND Middle       none         payload counted and dropped
0x02     SEND Last         none         payload counted and dropped
0x04     SEND Only         none         payload counted and dropped
0x06     RDMA WRITE First  RETH         payload counted and dropped
0x07     RDMA WRITE Middle none         payload counted and dropped
0x08     RDMA WRITE Last   none         payload counted and dropped
0x0A     RDMA WRITE Only   RETH         payload counted and dropped
0x0C     RDMA READ Request RETH         no payload
0x13     CmpSwap           AtomicETH    no payload
0x14     FetchAdd          AtomicETH    no payload
======== ================= ============ ============================================

A packet is dropped, and never reaches the context pipeline, in these cases. The counter named is incremented once
for the packet.

===================================================================== ==========================
Case                                                                  Counter
===================================================================== ==========================
``rx_tuser[7]`` is 0 on the last beat                                 RX_ICRC_DROPS
opcode not in the table above, or TVer not 0                          RX_UNSUPPORTED_DROPS
P_Key differs from the PARTITION_KEY register                          RX_UNSUPPORTED_DROPS
destination QP 2,048 or above                                         RX_UNSUPPORTED_DROPS
BTH offset above 88                                                   RX_UNSUPPORTED_DROPS
packet shorter than offset, headers, pad and 4 ICRC bytes             RX_UNSUPPORTED_DROPS
a first beat arrives before the last beat of the packet in progress   RX_UNSUPPORTED_DROPS (for the cut packet)
===================================================================== ==========================

The ICRC check takes precedence over the other cases. Every other packet is accepted. A packet is judged and counted 6
``pkt_clk`` cycles after its last beat, unless judging waits for the request FIFO. RX_PACKETS, or the counter of its
drop, holds the new count from the sixth rising edge after the one that takes the beat, and an accepted request enters
the request FIFO at that edge. A packet cut by a first beat is counted 5 ``pkt_clk`` cycles after that first beat. While
the request FIFO is full, judging waits, so up to six packets whose last beats have been taken may not yet be counted in
RX_PACKETS, RX_PAYLOAD_BYTES, RX_ICRC_DROPS and RX_UNSUPPORTED. For write and send packets, RX_PAYLOAD_BYTES is
incremented by the payload length, which is the packet's byte count less the BTH offset, the BTH, the RETH if present,
the pad count and the 4 ICRC bytes. The payload itself is dropped.

A request packet carries at most 4,096 bytes of payload, the largest MTU. A beat without the first-beat bit that
arrives outside a packet is discarded without being counted.

``rx_tready`` falls when the request FIFO is full, and may fall at any time. The ingress takes one beat per
``pkt_clk`` cycle while ``rx_tready`` is high, including a packet of one beat in every cycle.

Request processing
------------------

Context word
~~~~~~~~~~~~

Each QP has a 64-bit context. The register port loads and reads it (see `Registers`_).

======= ===================== ==============================================================================
Bits    Field                 Meaning
======= ===================== ==============================================================================
23:0    expected PSN          PSN of the next expected request packet
47:24   MSN                   message sequence number, incremented when a message completes
53:48   coalescing count      expected write and send packets not yet acknowledged
54      NAK state             a sequence error NAK has been sent and the expected PSN has not arrived since
55      atomic enable         the QP may use atomics
63:56   shadow index          row of the QP's atomic target word and saved original value
======= ===================== ==============================================================================

Each shadow index has two 64-bit words: the target word, on which atomics act, and the saved original, the value that
the last atomic on that index returned.

PSN check
~~~~~~~~~

PSN arithmetic is modulo 2^24. For a request with PSN ``p`` and a context with expected PSN ``e``, let
``d = (p - e) mod 2^24``. The request is expected when ``d = 0``, ahead (a sequence error) when ``1 <= d < 2^23``, and
a duplicate when ``d >= 2^23``.

In the rules below, ``N`` is the ACK_COALESCE register (0 is taken as 1) and ``MTU = 256 << m``, where ``m`` is the
MTU register when the context pipeline grants the READ (values above 4 are taken as 4). A READ of DMA length ``L``
takes ``n = max(1, ceil(L / MTU))`` response packets.

Expected requests clear the NAK state and then act as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Request
     - Context update
     - Response
   * - write or send First or Middle
     - PSN + 1, count + 1; count cleared if a response is sent
     - ACK if the new count is ``N`` or more, or AckReq is set
   * - write or send Last or Only
     - PSN + 1, MSN + 1, count 0
     - ACK
   * - READ
     - PSN + n, MSN + 1, count 0
     - read response
   * - FetchAdd, atomic enable set
     - PSN + 1, MSN + 1, count 0; target + add; saved = old target
     - atomic acknowledge
   * - CmpSwap, atomic enable set
     - PSN + 1, MSN + 1, count 0; target = swap if target equals compare; saved = old target
     - atomic acknowledge
   * - atomic, atomic enable clear
     - count 0
     - NAK 0x62

Requests ahead of the expected PSN: if the NAK state is clear, a NAK with syndrome 0x60 (PSN sequence error) is sent
with the expected PSN, the NAK state is set and the count is cleared. If the NAK state is already set, the request is
dropped without a response. So each sequence gap gets exactly one NAK, and the NAK state ends when the expected PSN
arrives.

Duplicate requests never change the context or the atomic words.

================================ =====================================================================================
Duplicate                        Response
================================ =====================================================================================
write or send                    ACK with PSN = expected PSN - 1, for every packet (First and Middle too)
READ                             the read response again, with the request's PSN, address and length
atomic, atomic enable set        atomic acknowledge with the request's PSN and the saved original of the shadow index
atomic, atomic enable clear      NAK 0x62 with the request's PSN
================================ =====================================================================================

The saved original belongs to the last atomic on the shadow index. A duplicate of the QP's latest atomic is answered
correctly. A duplicate of an older atomic (for example PSN 100 retried after PSN 101 completed, both acknowledgements
lost) is answered with the value saved by the later atomic. The context has no room to tell the two apart, so this is
a documented limit, not an error.

Every response carries the MSN of the context after the request's update. The PSN of an ACK or atomic acknowledge
for an expected request is the request's PSN. A READ's response packets carry PSNs ``p`` to ``p + n - 1``.

Egress
------

Egress side band
~~~~~~~~~~~~~~~~

=========== =========== ===========================================================================
Bits        Beat        Meaning
=========== =========== ===========================================================================
6:0         first       byte offset of the BTH, always 42; 0 on other beats
7           last        1: the packet ends with a valid ICRC; 0 on other beats
8           every       first beat of a packet
31:9                    0
=========== =========== ===========================================================================

Packet layout
~~~~~~~~~~~~~

Every egress packet is a complete frame. Bytes 0 to 41 are the per-port header template (Ethernet, IPv4 and UDP
headers, from the TEMPLATE registers), with two fields filled in for each packet:

* IPv4 total length (bytes 16 and 17) = frame length - 14
* UDP length (bytes 38 and 39) = frame length - 34

All other template bytes are sent as loaded, including the IPv4 header checksum (bytes 24 and 25), which the
transmit scheduler recomputes. The frame length counts every byte of the frame, the ICRC included.

The BTH follows at byte 42:

============ ===================================================================
BTH byte     Value
============ ===================================================================
0            opcode
1            bits 5:4 pad count, other bits 0 (SE, MigReq and TVer are 0)
2-3          PARTITION_KEY register
4            0
5-7          destination QP = (PEER_QP_BASE + qpn) mod 2^24
8            0 (AckReq 0)
9-11         PSN
============ ===================================================================

======================== ======== ========================= =============== ============
Packet                   Opcode   Headers after BTH         Payload         Frame bytes
======================== ======== ========================= =============== ============
ACK                      0x11     AETH                      none            62
NAK                      0x11     AETH                      none            62
atomic acknowledge       0x12     AETH, AtomicAckETH        none            70
read response Only       0x10     AETH                      len + pad       62 + len + pad
read response First      0x0D     AETH                      MTU             62 + MTU
read response Middle     0x0E     none                      MTU             58 + MTU
read response Last       0x0F     AETH                      len + pad       62 + len + pad
======================== ======== ========================= =============== ============

The AETH holds the syndrome in its first byte and the MSN in the next three. The syndrome is 0x1F for an ACK (credit
count invalid), and 0x60 or 0x62 for a NAK as given above. The AtomicAckETH holds the original value, big-endian.

A READ of length ``L`` at virtual address ``V`` and PSN ``p`` gives ``n`` packets, segmented at the MTU with which the
context pipeline counted them, even if the MTU register has been written since. Packet ``i`` has PSN
``(p + i) mod 2^24``, starts at address ``V + i * MTU`` and carries ``min(MTU, L - i * MTU)`` payload bytes. A single
packet is an Only; otherwise the first is a First, the last a Last and the rest Middle. A READ of length 0 gives one
Only packet without payload. The payload of a packet is followed by ``pad = (4 - len mod 4) mod 4`` zero bytes, and the
pad count in the BTH gives ``pad``.

Payload function
~~~~~~~~~~~~~~~~

The payload byte at virtual address ``a`` is byte ``a mod 8`` (byte 0 least significant) of the 64-bit value
``(a with bits 2:0 cleared) XOR SEED``, where SEED is the 64-bit value of the SEED_HI and SEED_LO registers. The
requester can so check every byte from its address alone.

ICRC
~~~~

The last four bytes of every frame are the ICRC. It is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, result complemented) over this byte string: eight bytes of 0xFF, followed by frame bytes 14
up to the byte before the ICRC, with these bytes replaced by 0xFF: 15 (IPv4 type of service), 22 (IPv4 time to live),
24 and 25 (IPv4 header checksum), 40 and 41 (UDP checksum) and 46 (BTH byte 4). The ICRC is sent least significant
byte first: frame byte ``len - 4`` holds bits 7:0 of the result.

``tx_tkeep`` has all bits set except in the last beat, where bits ``0`` to ``(len - 1) mod 64`` are set, and the
bytes of the last beat beyond the frame are 0. Packets
follow each other without idle cycles while responses are waiting and ``tx_tready`` is high, except for three
``pkt_clk`` cycles with ``tx_tvalid`` low at each write of a packet-domain setting (see `Registers`_).

Response order
~~~~~~~~~~~~~~

Responses to one QP leave in PSN order, which is the order in which its requests passed the context pipeline.
Responses to different QPs may leave in any order.

Descriptors from the context pipeline are dispatched in order. A read engine holds one QP at a time, and takes
every descriptor of that QP (read responses and acknowledgements) into its queue until the queue is empty again. A
descriptor of any other QP goes to a free engine if it is a read response, and to the ACK generator otherwise. Each
engine holds the response in progress and at most two waiting. The dispatcher waits while the head descriptor's
target has no room, or, for a read response of a QP that no engine holds, while no engine is free. Every later
descriptor waits behind it, whatever its QP. So a long read can hold up other QPs: if three acknowledgements of one QP
follow its long read, the third waits until the read has been sent, and with it every later descriptor. When the
descriptor FIFO is full, the context pipeline stalls, the request FIFO fills and ``rx_tready`` falls.

At each packet boundary the ACK generator goes first, and the read engines share the rest round robin. Packets are
chosen up to two ahead so that they leave back to back, so an acknowledgement that becomes ready while a read response
is being sent leaves after at most that packet and two more. Because acknowledgements go first, a read response
waits while the ACK generator has a packet ready at every boundary, as under a stream of acknowledged sends at one a
cycle, and proceeds in the gaps of that stream.

Registers
---------

The register port uses a four-phase handshake. Raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
steady. The responder raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read. Then lower
``reg_req``, and the responder lowers ``reg_ack``. Start the next access only after ``reg_ack`` is low. An access may
take many cycles, since context and atomic operations pass through the context pipeline and accesses to the packet
domain cross between the clocks.

Addresses are byte addresses of 32-bit registers. Bits 1:0 are ignored. A read returns a field as written and 0 in the
other bits. A read of an unmapped address returns 0, and a write to one is acknowledged and ignored. A write to a
read-only register is acknowledged and ignored, so a write never changes a counter. Reads of write-only registers
return 0. ``reg_rdata`` is 0 after a write.

The Domain column gives the clock domain that holds each register. Core registers return to their reset values on a
core reset, and the packet counters on a packet reset. The packet-domain settings (PARTITION_KEY, PEER_QP_BASE,
SEED_LO, SEED_HI and TEMPLATE0 to 10) return to theirs only while both resets are asserted together, and a reset of
one domain alone leaves them (see `Clocks and resets`_).

======= ================= ===== ====== ======= ======================================================================
Address Name              Type  Domain Reset   Function
======= ================= ===== ====== ======= ======================================================================
0x000   ID                RO    core   see     0x52535001
0x004   ENGINES           RO    core   see     NUM_READ_ENGINES
0x010   MTU               RW    core   2       bits 2:0, log2(MTU) - 8; values above 4 are taken as 4 (4096 bytes)
0x014   ACK_COALESCE      RW    core   8       bits 5:0, the coalescing threshold N; 0 is taken as 1
0x018   PARTITION_KEY     RW    pkt    0xFFFF  bits 15:0, the P_Key that requests must carry and responses carry
0x01C   PEER_QP_BASE      RW    pkt    0       bits 23:0, added to the QP number to give the destination QP of
                                               responses
0x020   SEED_LO           RW    pkt    0       payload seed bits 31:0
0x024   SEED_HI           RW    pkt    0       payload seed bits 63:32
0x040   TEMPLATE0 to 10   RW    pkt    0       header template, at 0x040 + 4k; byte 4k + b of the frame in bits
                                               8b+7:8b; bytes 16, 17, 38, 39, 42 and 43 are not stored and read as 0
0x100   CONTEXT_QPN       RW    core   0       bits 10:0, the QP of the next context operation
0x104   CONTEXT_LO        RW    core   0       context bits 31:0
0x108   CONTEXT_HI        RW    core   0       context bits 63:32
0x10C   CONTEXT_COMMAND   WO    core           1: load CONTEXT_HI and CONTEXT_LO into the QP's context;
                                               2: read the QP's context into CONTEXT_HI and CONTEXT_LO
0x110   SHADOW_INDEX      RW    core   0       bits 7:0, the shadow index of the next atomic word operation
0x114   SHADOW_LO         RW    core   0       word bits 31:0
0x118   SHADOW_HI         RW    core   0       word bits 63:32
0x11C   SHADOW_COMMAND    WO    core           1: load the target word; 2: load the saved original;
                                               3: read the target word; 4: read the saved original
0x200   REQUESTS          RO    core   0       requests taken from the request FIFO into the context pipeline
0x204   ACKS              RO    core   0       ACK responses produced
0x208   NAKS              RO    core   0       NAK responses produced
0x20C   READS             RO    core   0       read responses produced (one per READ request, not per packet)
0x210   ATOMICS           RO    core   0       atomic acknowledges produced
0x214   DUPLICATES        RO    core   0       duplicate requests
0x280   RX_PACKETS        RO    pkt    0       accepted request packets
0x284   RX_ICRC_DROPS     RO    pkt    0       packets dropped for a bad ICRC
0x288   RX_UNSUPPORTED    RO    pkt    0       packets dropped as unsupported
0x28C   RX_PAYLOAD_BYTES  RO    pkt    0       write and send payload bytes
0x290   TX_PACKETS        RO    pkt    0       egress packets completed
0x294   TX_BEATS          RO    pkt    0       egress beats
0x2F0   COUNTER_CLEAR     WO    both           bit 0: 1 clears all twelve counters; 0 is acknowledged and does
                                               nothing
======= ================= ===== ====== ======= ======================================================================

A read of a packet counter, a read or write of a packet-domain setting and a COUNTER_CLEAR write of 1 are carried to
the packet domain by a handshake, and ``reg_ack`` rises once the packet domain has answered. A read returns the value
that the packet domain holds. Such an access waits with ``reg_ack`` low while the packet domain is in reset, and is
completed after the reset has ended. One made with ``pkt_clk`` stopped waits until the clock runs again. A core reset
ends the wait without an acknowledge, also while ``pkt_clk`` stays stopped throughout the reset, and the next access
to the packet domain then waits until ``pkt_clk`` runs. No other register access can be made during a wait. So while
a packet reset is held, load the core registers first, and access the packet domain after the reset. Assert
``pkt_rst_n`` only while no such access is outstanding if the register port must not wait.

A write of a core register takes effect when ``reg_ack`` rises. MTU and ACK_COALESCE apply to the requests that the
context pipeline grants after that (see `Where requests meet`_).

A write of a packet-domain setting is applied between frames. While the write waits, the egress takes no new frame, and
the write is applied once the frames that it has already taken (at most two) have been formed. ``reg_ack`` rises after
the write is applied. So every egress frame is built from one set of settings, from its first byte to its ICRC. Frames
taken before the write carry the old value, and every frame whose first beat is presented on ``tx_tdata`` after
``reg_ack`` rises carries the new one. While ``tx_tready`` is high the write waits at most for two frames of the largest
MTU and a few cycles, and while ``tx_tready`` stays low it waits until the egress moves. The ingress compares a packet's
P_Key with PARTITION_KEY once, a few ``pkt_clk`` cycles after the packet's first beat, so every packet whose first beat
is taken after ``reg_ack`` rises is checked against the new key. The ingress sees the reset value of PARTITION_KEY only
after both resets have been asserted together, as at power-up.

The counters are 32 bits wide and wrap. The core counters (0x200 to 0x214) count when the context pipeline produces
the response (including responses later discarded by a reset). A packet reset leaves the packet counters at 0.

A write of 1 in bit 0 of COUNTER_CLEAR clears the twelve counters without resetting anything else. The core counters
are cleared in the second ``core_clk`` cycle of the access. The packet counters are cleared in the ``pkt_clk`` cycle in
which the packet domain takes the request of the handshake, and ``reg_ack`` rises after the handshake's acknowledge
has crossed back. So every counter is cleared at one cycle of its own domain between the rise of ``reg_req`` and the
rise of ``reg_ack``, and a read after the write's acknowledge returns the count of the events after that cycle. An
event in the cycle in which its counter is cleared is not counted.

A write of CONTEXT_COMMAND or SHADOW_COMMAND is acknowledged when the operation has passed the context pipeline, so
a read of CONTEXT_LO or SHADOW_LO after it returns the result. A command value not listed is acknowledged and ignored.
Context and shadow operations need no room in the descriptor FIFO, so they complete while the egress is stalled.

Where requests meet
-------------------

============================================= ==========================================================================
Case                                          Outcome
============================================= ==========================================================================
back-to-back requests to one QP               processed in arrival order, each seeing the context that the one before it
                                              left, with one request per cycle
consecutive requests to different QPs of one  the second waits one core cycle (QPs share a bank when their numbers agree
bank                                          in bits 1:0)
a context load or read against traffic on the the operation takes effect at one point in the QP's request sequence;
same QP                                       requests before it see the old context and requests after it the new one.
                                              Which requests fall before it is free, since the register port and the
                                              ingress are in different clock domains
an atomic word load or read against atomics   as for contexts, at one point in the sequence of atomics on the index
two QPs given one shadow index                both act on one target word and one saved original, in pipeline order; a
                                              duplicate atomic on either returns the value saved by the last atomic on
                                              the index, whichever QP it came from
an MTU write against READs                    a READ granted in the context pipeline before the write is counted and
                                              segmented at the old MTU, even if its response leaves after the write, and
                                              every READ granted after ``reg_ack`` rises at the new MTU
an ACK_COALESCE write against writes and      every request granted after ``reg_ack`` rises uses the new ``N``. A
sends                                         request already in the context pipeline may use either value
a setting write against responses in flight   every frame is built from one value of each setting, so its header,
                                              payload and ICRC agree. Frames that the egress took before the write carry
                                              the old value and later frames the new one, and every frame whose first
                                              beat is presented after ``reg_ack`` rises carries the new one. Which
                                              frames in flight fall before the write is free
a PARTITION_KEY write against the ingress     each packet is checked against the old or the new key. Every packet whose
check                                         first beat is taken after ``reg_ack`` rises is checked against the new key
a counter read while it counts                returns the value at one cycle between the rise of ``reg_req`` and the
                                              rise of ``reg_ack``
a counter clear while the counter counts      the counter is cleared at one cycle of its own domain between the rise of
                                              ``reg_req`` and the rise of ``reg_ack``. An event in that cycle is not
                                              counted, and every later event is
a counter read and a counter clear            never overlap, since the register port takes one access at a time. A read
                                              after the clear's acknowledge returns only the events after the clear's
                                              cycle in the counter's domain
an access to the packet domain during a       waits with ``reg_ack`` low until the packet reset has ended, then
packet reset                                  completes. A clear or a setting write then takes effect after the reset's
                                              end, and the core counters were cleared at its start (see Registers)
an access to the packet domain with           waits with ``reg_ack`` low until ``pkt_clk`` runs again, or until a core
``pkt_clk`` stopped                           reset ends the access
a packet reset during a counter clear         if the packet domain has taken the clear before the reset reaches the
                                              handshake, the access is acknowledged, possibly while the packet reset is
                                              still asserted, and the reset leaves the packet counters at 0. Otherwise
                                              the access waits until the reset has ended and repeats the handshake,
                                              which clears them once more
a packet reset during a setting write         the packet domain applies the write before the reset reaches the
                                              handshake, after the reset has ended, or both. The setting holds the new
                                              value when ``reg_ack`` rises
a core reset during a counter clear           ends the access. ``reg_ack`` can rise for one cycle before the reset takes
                                              effect. The core counters are reset. The packet counters are cleared if
                                              the packet domain took the request before the reset reached the handshake,
                                              and never after that. A ``reg_req`` still high after the reset is served
                                              as a new access and clears again
a core reset during a setting write           ends the access, and ``reg_ack`` can rise for one cycle before the reset
                                              takes effect. The write may still take effect, since the packet domain may
                                              already have taken it. The next access to the packet domain waits until
                                              the packet domain has seen this request fall, so with ``pkt_clk`` stopped
                                              it waits until the clock runs. A ``reg_req`` still high after the reset is
                                              served as a new access and writes again
a reset in mid-transfer                       see `Clocks and resets`_: a reset that lasts 32 cycles of both clocks
                                              empties both FIFOs, a core reset alone lets the packet domain send the
                                              responses that it holds, a packet reset loses them, the ingress
                                              resynchronizes on the first-beat bit, and a cut egress packet has no
                                              ``tx_tlast``
============================================= ==========================================================================

Performance
-----------

With both clocks at 1.25 ns, the responder accepts one request per core cycle. Single-beat requests offered on every
``pkt_clk`` cycle to QPs that rotate over the four banks are accepted at 990 or more per 1,000 ``core_clk`` cycles
(``requests_per_kcycle``). This holds also when every request is answered by its own acknowledgement: single-beat
send-only messages, each a message end, to QPs that rotate over the four banks, with ``tx_tready`` high, give 990 or
more acknowledged requests per 1,000 ``core_clk`` cycles (``acked_requests_per_kcycle``). Consecutive requests to
different QPs of one bank run at half that rate. A request reaches
the descriptor FIFO 6 core cycles after it leaves the request FIFO (limit: 8), without contention.

With long reads in flight on several QPs and ``tx_tready`` high, the egress sends 990 or more beats per 1,000
``pkt_clk`` cycles (``egress_beats_per_kcycle``).

Test mode
---------

In scan shift (``test_mode`` and ``scan_en`` high), both domains are clocked by ``scan_clk`` through their on-chip
clock controllers (OCCs), and the 16 scan chains shift from ``scan_in`` to ``scan_out``. Each chain lies in one clock
domain. In capture (``test_mode`` high, ``scan_en`` low), each OCC passes exactly two pulses of its PLL clock after
``scan_en`` has fallen, but only if its own enable is set (``test_capture_core`` for ``core_clk``,
``test_capture_pkt`` for ``pkt_clk``). With both enables set, neither OCC pulses. The OCC control flops are clocked by
the PLL clocks and are not on the chains.
