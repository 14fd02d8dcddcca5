Protocol and pipeline models
============================

The replay rules of the responder and the context pipeline that applies them are
checked in two Murphi models before and beside the RTL. ``model/rsp_msg.m``
models the messages between one requester and the responder on one QP.
``model/rsp_pipe.m`` models the core pipeline cycle by cycle, with its macros,
posted-write registers, forwarding paths and grant rule. You run both with
``model/run_models.sh``. It generates each verifier with rumur,
compiles it with ``cc -O2 -mcx16``, runs it on two threads with a limit of five
minutes, and prints one line per configuration. It stops with a non-zero exit
if a verifier does not finish, its output cannot be read, or its result differs
from the one recorded below. Build outputs go to ``build/model/``.

Message model
-------------

The requester posts write (first, middle, last, only), read (one or two
response packets) and fetch-add packets, resends its window from the oldest
entry on a timeout, a sequence NAK or an implied NAK, and checks every response
it receives. A response that no state of the requester expects is an error: a
PSN inside the window that was never sent, an ACK or NAK that falls inside a
read response, a read response or atomic acknowledge for the wrong request, or
an ACK or NAK whose MSN is not the number of messages completed up to its PSN.
The responder applies the PSN check, NAK state, coalescing and duplicate rules
of the specification. Both links keep order, hold two packets, and can lose or
duplicate the packet at their head. The responder also asserts that it sends at
most one sequence NAK per gap, and the model requires that from every state the
requester can still empty its window (liveness), so neither side can stall.

The sizes are the smallest at which requests collide: a PSN modulus of 8 with
the half-window rule scaled to 4, a requester window of 2 PSNs, a coalescing
threshold N of 2, MSN modulo 4 and shadow words modulo 4.

The model leaves out atomics on a QP without atomic enable (NAK 0x62),
compare-swap (it takes the fetch-add path), the difference between send and
write, the MSN of read responses and atomic acknowledges, the opcode sequence
check (the requester never sends a middle packet without a first), the read
address and length, and a read resumed from its middle packet.

Pipeline model
--------------

Every clock cycle is one Murphi rule. Requests reach the request FIFO output
register and register-port operations arrive at any time between cycles. In
the cycle the grant rule (drain slot, shadow drain slot, descriptor FIFO
credit, halt) decides, the context macro is read or skipped, the posted-write
register is captured on a row match, C3 forwards from C4 to C6, C5 forwards the
shadow words, and the posted-write registers drain, merge or fill. A
sequential reference of the contexts and shadow words is updated in pipeline
order. The model asserts that every context seen in C3 and every shadow word
seen in C5 equals the reference, that a posted-write register never has to hold
two rows, that the C6 descriptor write always finds room in the FIFO, and that
after a core reset halt of 10 cycles the pipeline is empty, every posted write
has drained and the macros equal the reference. Every request and register
operation must eventually be granted (liveness).

The free-traffic configurations use two banks of one macro and three QPs: QP 0
and QP 2 share bank 0, and QP 0 and QP 1 share shadow index 0. A request
advances a context version, a fetch-add adds one to the target word and saves
the original, a duplicate fetch-add reads the saved word, a context load sets a
new shadow index and a shadow load clears the target. Data values are kept
modulo 2, so a read that misses one update is seen, and only one QP and one
shadow index (chosen in the start state, all combinations) carry data. The
PSN check itself is not modelled, and the duplicate decision is an input.
Descriptor order is not checked separately, because every descriptor is
written in C6 and the model shows that the write never has to wait.

The directed cases run on four banks and four QPs: requests to QPs 0, 1, 2, 3
and 0 in consecutive cycles, and two fetch-adds on QP 0 at distances of 2, 3
and 4 cycles.

Results
-------

The table lists the last run. Each configuration named after a rule that is
switched off is expected to fail, and the script fails if it does not or if it
fails with a different error. These runs also show that the verifiers can
fail: with the posted-write capture switched off, the QP 0, 1, 2, 3, 0 run
reports a stale context after 36 states.

=================================== ============================================ ========= =================================== =====
Configuration                       Contents                                     States    Result                              Time
=================================== ============================================ ========= =================================== =====
msg                                 one atomic outstanding                       4,301,440 pass                                50 s
msg_two_atomics                     two atomics, documented answer               4,577,568 pass                                51 s
msg_two_atomics_strict              two atomics, own original required           22,747    atomic answered with another's      0 s
msg_duplicate_ack_as_first_written  duplicate ACK only for last, only, AckReq    3,958,112 window drains violated              47 s
pipe_traffic                        3 QPs, requests and fetch-adds               8,813,658 pass                                117 s
pipe_duplicates                     2 QPs in one bank, duplicate fetch-adds      2,240,840 pass                                25 s
pipe_register                       2 QPs in one bank, one register load         4,022,340 pass                                48 s
pipe_reset                          2 QPs in one bank, resets, FIFO credit (6)   917,828   pass                                23 s
pipe_qp_run                         QPs 0, 1, 2, 3, 0                            128       pass                                0 s
pipe_add_3, pipe_add_4              fetch-adds 3 and 4 cycles apart              96 each   pass                                0 s
pipe_qp_run_no_capture              QPs 0, 1, 2, 3, 0, no capture                36        stale context                       0 s
pipe_add_4_no_shadow_capture        fetch-adds 4 apart, no shadow capture        33        stale shadow word                   0 s
pipe_add_3_c6_forwarding_only       fetch-adds 3 apart, C5 forwards from C6 only 30        stale shadow word                   0 s
pipe_add_2_c6_forwarding_only       fetch-adds 2 apart, C5 forwards from C6 only 27        stale shadow word                   0 s
pipe_traffic_no_capture             free traffic, no capture                     44,014    stale context                       0 s
pipe_traffic_no_shadow_capture      free traffic, no shadow capture              337,174   stale shadow word                   1 s
pipe_traffic_c6_forwarding_only     free traffic, C5 forwards from C6 only       57,831    stale shadow word                   0 s
pipe_traffic_shadow_read_always     free traffic, no shadow read skip            648,047   shadow posted write holds two rows  2 s
=================================== ============================================ ========= =================================== =====

The whole script takes about seven minutes. The full traffic mix with
register operations, duplicates and resets in one configuration ran past five
minutes, so it is split as shown. The register configuration allows one
register operation per run, and the reset configuration uses a descriptor FIFO
of 6 entries.

The models' descriptor FIFO has 8 entries (6 in the reset configuration),
against 16 in the RTL. The credit rule does not depend on the depth, and a
smaller FIFO reaches its full state in fewer steps, which is where the rule is
tested. The pointer round trip between the clocks is not modelled: the FIFO
count falls as soon as an entry is taken, so the models check that the C6 write
always finds room, not how fast the credit returns (the testbench measures
that).

Rules decided by the models
---------------------------

The following rules come from the runs above and bind the RTL and the
testbench.

Every duplicate write or send packet is answered with an ACK carrying PSN
(epsn - 1) and the current MSN, also a first or middle packet without AckReq.
With the rule as first written the requester can stall for good: with N = 2 it
sends write first (PSN p) and middle (p + 1) without AckReq, the responder
executes both and sends ACK p + 1, that ACK is lost, the requester's window is
full so it cannot send the last packet, and its resent first and middle packets
are duplicates that get no answer.

A duplicate atomic is answered with the saved original, which is the original
of the QP's latest atomic. The requester therefore sees the original of either
that atomic or a later atomic of the same QP that it still has outstanding, and
it sees the atomic's own original whenever it keeps at most one atomic
outstanding. The failing case with two: fetch-adds at PSN 0 and 1 both execute
(originals 0 and 1), the acknowledge of PSN 0 is lost, the acknowledge of PSN 1
arrives, the requester resends PSN 0 and receives 1 instead of 0.

A read whose context macro read falls in the cycle after the QP's own
write-back reached the posted-write register must take the register's contents.
Without that capture, requests to QPs 0, 1, 2, 3 and 0 granted in cycles t to
t + 4 fail: the first request writes the posted-write register of bank 0 in
t + 3, the fifth reads the macro in t + 4, the register drains only in t + 5,
and the fifth request sees the context from before the first request.

C5 forwards the shadow words from the newest result of the same shadow index
among the operation now in C6 and the results written back in the two cycles
before, and only otherwise uses the C4 read data. The shadow macros are read in
C3 and written back in C6, so results from operations one to three cycles
earlier are not yet in the read data. With forwarding from C6 alone, two
fetch-adds on QP 0 granted in cycles t and t + 3 fail: the second reads shadow
row 0 in t + 5, the first enters the posted-write register at the end of t + 5,
and in t + 7 the second computes from target 0 instead of 1. The same happens at
a distance of two cycles, and for two QPs that share a shadow index (fetch-adds
on QP 0 in t and QP 1 in t + 2).

An atomic granted in the cycle after an atomic of the same QPN does not read
the shadow macros, and takes its words from C6 in C5. When every atomic reads,
fetch-adds on QP 0 in cycle 0, QP 2 in cycle 2 and QP 0 in cycles 4 and 5 keep
the shadow macros read in cycles 6 and 7, so the index 0 result written in
cycle 5 cannot drain when the index 1 result arrives in cycle 7.

A shadow register operation counts as an operation on a QPN different from
every other one, so it always has a shadow drain slot next to an atomic or
another shadow operation. Every context operation writes its context back in C4
and every atomic or shadow operation writes both shadow words back in C6, even
when they are unchanged, so both shadow macros follow one schedule. The
descriptor FIFO credit counts every request in C1 to C6, whether or not it will
write a descriptor. When a register-port operation is pending and is not
granted, the request behind it waits as well.

Timing terms in these rules follow the model. A write-back in a stage loads the
posted-write register at the end of that cycle. A read compares the register as
it stands in the cycle of the read, and a write-back arriving in that same cycle
is covered by forwarding, not by capture.
