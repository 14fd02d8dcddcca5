Design review
=============

The plan was reviewed against the requirements before design work began, and again after the first pass of the
specification. Each finding below was worked as a concrete case through the plan. The table gives the failing case,
its severity, the fix (or the reason for none) and the test or run that covers it. Bench runs are named by their
plusargs (see the testbench section of the specification). A run named here that has not passed is listed as open in
the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A compare-swap at core cycle t and a read of the same QP at t+1: the read's descriptor was written in its
       cycle 4, before the atomic's in its cycle 6, so the read response left first, and two descriptors could be
       written in one cycle.
     - critical
     - Every descriptor is written in cycle 6, one a cycle, in pipeline order. Latency is 6 of the 8 cycles allowed.
     - ``+test=atomics`` (atomic then read and send on one QP, PSN order checked); latency assertion in
       ``rsp_ctx_pipe``
   * - R2
     - Nothing could enable one OCC without the other, so both pulsed in every capture and the reason for exempting
       cross-domain paths in capture was false.
     - critical
     - Static enables ``test_capture_core`` and ``test_capture_pkt``. An OCC pulses only with its own enable set,
       and neither pulses with both set.
     - OCC pulse simulation with each enable and with both (open until the OCC simulation is written)
   * - R3
     - A packet reset alone cleared the request FIFO's write pointer while the core kept its read pointer, so the
       core saw stale entries; a core reset alone let the packet side overwrite unread entries.
     - critical
     - Each reset is synchronized into the other domain, and both sides of both crossings are held in reset while
       either reset is asserted. The minimum reset length covers the round trip.
     - ``+test=reset_core``, ``+test=reset_pkt``, ``+test=reset_both``
   * - R4
     - In-order dispatch with a wait per QP let a second long read on one QP block every later descriptor.
     - critical
     - Read engines hold one QP with a queue of two. Descriptors of a held QP go to its engine, other reads to a free
       engine, other acknowledgements to the ACK generator. Requests that produce no packet write no descriptor.
       (S4 below corrects the plan's claim that one QP never holds up another.)
     - ``+test=workload`` (two long reads on one QP among other QPs, many short reads on one QP)
   * - R5
     - QPs 0, 1, 2 and 8 in consecutive cycles: QP 8 read its bank in the cycle that QP 0 wrote back, and the stream
       fell to 750 requests per 1,000 cycles.
     - major
     - One posted-write register per macro, which gives way to reads, merges one QP's write-backs and takes part in
       forwarding.
     - ``+test=workload`` (bank revisits at distances 1 to 4); pipeline model
   * - R6
     - Fetch-adds on one QP two cycles apart: the second read the shadow word before the first wrote it back, and
       one addition was lost.
     - major
     - The atomic unit forwards from every result not yet in the shadow macro, posted write included.
     - ``+test=atomics`` (fetch-adds at distances 1 to 4)
   * - R7
     - The flop estimate left out the edge registers, skid beats and ICRC data delay, and needed 17 chains.
     - major
     - Flop budget per domain (11 chains on ``pkt_clk``, 5 on ``core_clk``, caps 9,900 and 4,500). FIFO entries
       carry only the fields that the far side needs. The engine count is bounded by the flop cap.
     - flop count per domain at every synthesis (runs table); chain-length check once chains are stitched
   * - R8
     - An LVT tree of about 300 ps plus the OCC's gate and OR gate and the trunk came to 375 ps against 350.
     - major
     - SLVT clock buffers and OCC cells are named in the clock script. LVT stays first, so flops and hold buffers
       are LVT.
     - insertion-delay script per clock and mode (open until the clock tree is built); SLVT share script
   * - R9
     - With the macros in R0 and MY, their clock pins sat about 95 um from the nearest leaf.
     - major
     - Pairs are placed R180 and MX, so that clock and address pins face the logic. SRAM clock pins are ordinary
       sinks of the register tree.
     - floorplan check (orientation); skew script including macro clock pins (open until the tree is built)
   * - R10
     - Eight engines sending long packets under packet round robin gave the ACK generator one turn in 521 cycles.
     - major
     - The ACK generator has priority at each packet boundary.
     - ``+test=workload`` (long reads with write-only messages on another QP)
   * - R11
     - In shift mode the OCC control flops had no clock in an SDC that created only ``scan_clk``.
     - major
     - ``core_clk`` and ``pkt_clk`` are created in the shift SDC too. Case analysis on the OCC select keeps the
       domain flops on ``scan_clk``.
     - ``signoff run --early`` (constrained check, shift mode)
   * - R12
     - Two fetch-adds at PSN 100 and 101, both acknowledgements lost: the retried PSN 100 was answered with the
       value saved by 101.
     - minor
     - None. The context has no room for the last atomic's PSN. The limit is stated in the interface.
     - ``+test=atomics`` (older duplicate checked against the documented answer)

Second review
-------------

These cases were found by reading the plan and the requirements after the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - QPs 0, 1, 2, 3 and 0 in consecutive cycles: the first context of QP 0 entered the posted-write register,
       the second request of QP 0 read the macro before the register drained, and in cycle 3 the first request had
       left the pipeline and the register was empty, so the old expected PSN was used. Two fetch-adds on one QP three
       or four cycles apart lost the first addend in the same way.
     - critical
     - A read whose row matches its macro's posted-write register takes the register's contents in place of the
       macro's output. Shadow reads follow the same rule.
     - ``+test=pipeline``, ``+test=atomics``; pipeline model (fails with the rule switched off)
   * - S2
     - After a packet reset alone, the rest of a packet in progress was taken as a new request, and its last beat's
       ICRC-good flag made a false request valid. A cut egress packet was joined to the next.
     - critical
     - A first-beat bit in ``rx_tuser`` and ``tx_tuser``. After a reset the ingress discards beats until a first
       beat. The transmit scheduler drops an unfinished packet when a new first beat arrives.
     - ``+test=reset_pkt``, ``+test=drops`` (first beat cutting a packet)
   * - S3
     - A core reset after a fetch-add's context write-back but before its shadow write-back kept the PSN update and
       lost the result. The retry was taken as a duplicate and answered with the previous atomic's value.
     - critical
     - On a core reset the core stops granting, lets every granted request finish its context and shadow
       write-backs, drains the posted writes, and only then resets. The minimum reset length includes this drain.
     - ``+test=reset_core``
   * - S4
     - One QP's long read followed by three acknowledgements of that QP filled its engine's queue, and the
       dispatcher then held every other QP until the read ended. The plan claimed this never happens.
     - major
     - The guarantee is replaced by the real rule: dispatch is in order and blocks every QP while the head
       descriptor's target has no room or no engine is free. The interface states the rule and the resulting
       backpressure.
     - ``+test=pipeline`` (acknowledgements and a duplicate behind a long read of the same QP, with other QPs
       behind them)
   * - S5
     - Found while writing the RTL: a stream of single-packet messages, each producing a descriptor. The grant holds
       a descriptor credit for the six pipeline cycles and the five or six cycles of the FIFO's pointer round trip,
       which eight entries cannot cover: 727 requests per 1,000 cycles, measured on the pipeline and its FIFO alone.
     - major
     - The descriptor FIFO has 16 entries, and its storage array is taken off the scan chains, which cannot hold it
       (specification, Descriptor credit and Test). The change was reviewed again before the RTL was changed (below).
     - ``+test=workload`` (``acked_requests_per_kcycle``, goal 990: 1,000 measured)

Review of the descriptor credit change
--------------------------------------

The change for S5 (16 descriptor FIFO entries, storage array off the chains) was given with the requirements to a
reviewer who had no part in it, before the RTL was changed. The credit loop was recomputed edge by edge (11 core
cycles at equal periods, so 8 entries give 727 and 16 give one request a cycle), and the rest of the stream's path,
the resets, the crossing bound of the wider read multiplexer and the chain counts were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The 1,256 added storage flops, their hold multiplexers and the wider read multiplexer raise the starting
       utilization in the frozen outline above 53% (estimated 54.3%; 55.2% measured after synthesis).
     - major
     - None in the outline, which is frozen with the pin order given to the neighbouring blocks. The specification
       states the resulting utilization, and the miss is listed as open.
     - ``make floorplan-check`` (reports the miss as open); ``signoff/pending``
   * - C2
     - A ``pkt_clk`` capture with the FIFO not empty loads the output register from the array, whose contents
       the pattern generator does not know. The second pulse carries X into the dispatcher's decode and the engine
       queues, and every launch from the output register is lost. Shift also writes random words into the array.
     - major
     - The array is not written while ``scan_en`` is high, and in test mode the output register loads the write-side
       word, which ``core_clk`` scan flops hold still in a ``pkt_clk`` capture.
     - ``make fifo-bypass`` (four-state simulation; fails on copies without the bypass or the shift gate)
   * - C3
     - The claimed coverage of the array by functional traffic does not hold for cycle-exact tester patterns, and
       the array with its decode and multiplexers is about 7,400 cells (8%), not 6%.
     - major
     - The specification states the 8% and that the chip's traffic tests exercise the array without a graded
       coverage figure. The test gap is listed in the README.
     - none (a test gap, listed)
   * - C4
     - The 990 goal was not in the plan, and a stream whose banks are drawn at random meets one bank on two
       consecutive requests a quarter of the time, which limits it to 800.
     - minor
     - The plan and the interface state the goal with QPs that rotate over the four banks.
     - ``+test=workload`` (acknowledged send phase)
   * - C5
     - Under acknowledged sends at one a cycle, the ACK generator wins every packet boundary, so a read response
       in progress on an engine waits for the whole stream.
     - minor
     - None. A turn for the engines after a run of acknowledgements would let a read response pass an earlier
       acknowledgement of its QP that still waits in the ACK generator, which breaks the per-QP order. The
       interface states that read responses wait for gaps in such a stream.
     - none (stated in the interface)

Review of the area recovery
---------------------------

Release 1.1 brings the starting utilization in the frozen outline back to 53%. Two changes were proposed: a clock
gate for each storage word of the crossing FIFOs, so that the storage flops need no hold multiplexer, and one
waiting response in each read engine in place of two. The proposal went with the requirements, the specification
and the interface document to two reviewers who had no part in it, before any layout was built. The first saw both
changes with the gates on the descriptor FIFO alone, and the second saw the gates on both FIFOs, after the engine
change had been withdrawn. Both worked the cases through simulations of their own and through timing estimates on
small netlists, and both ran the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With one waiting response, a long read followed by two more descriptors of its QP stalls the dispatcher until
       the read has been sent: 60 requests of other QPs took 1,095 ``pkt_clk`` cycles against 250, and
       ``rx_tready`` stayed low about 850 cycles longer. The interface states two waiting responses.
     - major
     - The engine change was withdrawn, so the engines keep their queue of two and the interface is unchanged.
     - ``+test=workload`` (R4 cases, unchanged figures)
   * - A2
     - The tree builder puts the word gates' clock pins on a tree of their own beside the registers, behind a split
       buffer and delay buffers. At the clock tree stage ``pkt_clk`` insertion rose from 287.1 to 366.5 ps at SS and
       ``core_clk`` from 271.5 to 346.5 ps (estimates), against 350 ps.
     - major
     - ``flow/word_gates.tcl`` removes the gates' tree, the split buffer and the delay buffers, takes the middle
       level out of each word's tree, and clocks each FIFO's gates from a buffer of their own on the register tree
       net that brings the words closest to the registers' mean arrival.
     - ``make clock-tree`` (every mode and corner)
   * - A3
     - Left free, each descriptor word spreads along the macro row (x 58 to 254 um), so its gated net needs three
       levels of buffers and its leaves reach 93 ps of clock pin slew at TT against 60 ps.
     - major
     - ``flow/fifo_region.tcl`` keeps the descriptor FIFO's words, gates and output register in a region of the
       middle band, between the descriptor write and the dispatcher (specification, Floorplan).
     - ``make clock-tree``; ``make floorplan-check``
   * - A4
     - The project's clock tree check took each gate's clock pin as a sink, and the scan stitching and the chain
       trace followed clock nets only through buffers, so the flow stopped and the gated flops went unmeasured.
     - major
     - ``scripts/clock_tree.tcl``, ``flow/scan_chains.tcl`` and ``tests/netlist_trace.py`` descend through the word
       gates. The clock tree check fails unless every register is reached below the OCCs.
     - ``make clock-tree``; ``make scan-flush``
   * - A5
     - The write data into the gated words loses the hold multiplexer's delay, and a gated word that lands after
       its neighbours needs hold buffers at FF.
     - minor
     - The gates are balanced to the registers' mean arrival (A2). Hold is repaired by the flow and judged by the
       sign-off at FF.
     - ``signoff`` slack (hold at FF, every mode)
   * - A6
     - The specification's statements of no functional clock gates, the hold multiplexers in the untested cell count,
       the insertion budget and the crossing margin of a FIFO word become wrong. In shift, holding ``scan_en`` at 1
       by case analysis stops the clock at the request FIFO's gates in OpenSTA, so a shift constraint written from
       the mode table would leave 1,344 chain flops untimed.
     - minor
     - The specification (Clock tree, Crossings, Test) and the integration notes are updated. The project's shift
       constraints leave ``scan_en`` free, as before.
     - the hand-off read-back (shift mode)

Review of the counter clear
---------------------------

Release 1.2 adds COUNTER_CLEAR as an ECO on the release 1.1 layout (specification, Counter clear). Its plan, the
interface text and the gate-level plan of the ECO were given with the requirements to a reviewer who had no part in
them, before the RTL patch was written. The reviewer traced the plan on the release netlist and ran a zero-delay
simulation of the patched register block and packet counters, with a core or packet reset swept across a clear at
every 50 ps offset.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - One core counter bit (``core_counter[1][8]``) takes its reset active high through a NOR gate. Moved to the
       new active-low branch with the others, it would stay at 0, and ACKS would read 0 after 256 responses.
     - major
     - ``eco/counter_clear.tcl`` finds each counter bit's reset input as the input whose buffer tree most counter bits
       share. Bits whose reset enters another way (two core bits, four packet bits) take the clear as a gate on D.
     - ``equiv`` of the ECO layout against the patched RTL; ``+test=registers`` (all twelve counters counted, then
       cleared)
   * - C2
     - The packet counters' 192 reset inputs are spread over six nets (70, 60, 31, 28, 2 and 1), and the shared
       nets also reset egress and ingress registers (``tx_tlast``, ``rx_tready``, the held request). A branch gate
       at the tree's first buffer would reset those on every clear, and a buffer left on the old net would leave
       28 bits uncleared.
     - major
     - Each net is split by what it feeds: a net that feeds counter bits alone moves by its buffer's input, counter
       pins on a shared net move to a new buffer among them, and every other load stays on the packet reset.
     - ``equiv``; ``+test=registers`` (clears in mid-traffic with both buses moving)
   * - C3
     - The packet clear was not held by the crossing reset. A core reset drops the acknowledge while the request is
       still high in the synchronizer, so the counters were cleared again after ``reg_ack`` had risen (38 of 401
       swept cases with ``core_clk`` at half the packet clock's rate).
     - major
     - The clear also needs ``pkt_crossing_reset`` low (RTL patch and ECO).
     - ``+test=reset_core`` (a core reset at each cycle of a clear and at its acknowledge; the packet counters are
       all cleared or all kept, and never cleared after the acknowledge)
   * - C4
     - The interface said that a core reset ends a clear without ``reg_ack``. ``reg_ack`` can rise for a cycle before
       the reset passes its synchronizer, and a ``reg_req`` still high after the reset is served again.
     - minor
     - The interface's case table states both.
     - ``+test=reset_core``
   * - C5
     - The order of accesses asked of software rests on a packet reset that software cannot see: a clear written
       2 ns before ``pkt_rst_n`` falls waits for the whole reset, and with ``pkt_clk`` stopped it waits without
       limit.
     - minor
     - No change to the logic: an acknowledge that does not wait for the packet domain needs a flop, which the ECO
       does not add. The interface states the order, that the wait ends when the reset ends or the clock runs, and
       that a core reset ends it.
     - ``+test=reset_pkt`` (a clear and a packet counter read issued during a held packet reset complete after it;
       a monitor in every run fails on an acknowledge during a long packet reset)
   * - C6
     - Two rows of the case table were wrong: a clear whose handshake the packet domain had already taken is
       acknowledged during a packet reset and not repeated, and a stopped clock is waited out, not a reset.
     - minor
     - The rows are reworded.
     - ``+test=reset_pkt`` (a packet reset at each cycle of a clear and at its acknowledge)

The bench has these known gaps for the clear. A core-side clear that lands a few cycles after ``reg_ack`` is not
seen at the ports, since no bound on the latency from an ingress packet to the core counters is specified. The
upper bound on the packet counters in traffic assumes that a packet is counted within 24 ``pkt_clk`` cycles. A
missing packet-side clear after a held packet reset is not seen, since the reset has already cleared the counters.
The run ``+test=reset_both`` has no clear.

Release 1.3 closes those gaps in the bench. In ``+test=registers`` each core counter is read in a stream of one
request a cycle and cleared in the next cycle, and the events counted between the read and the clear may not exceed
the cycles from the read's request to the clear's second cycle, so a core clear that lands one cycle after
``reg_ack`` fails. The packet counts taken as cleared in traffic are those read just before the clear, not the
bench's count 24 cycles earlier. ``+test=reset_pkt`` clears after a held packet reset once the packets queued during
it have been counted, and ``+test=reset_both`` sweeps both resets over a clear and clears again after traffic. Each
new check was seen to fail on a copy of the RTL that the release 1.2 bench passes. A clear issued during a packet
reset is still not seen to clear, because the interface gives no order between the ingress opening and the repeated
handshake. C3 is not covered by the bench as the table says: a copy whose packet clear ignores
``pkt_crossing_reset`` passes every run at equal clock periods. ``make formal-counter-carry`` covers it instead, and
fails on that copy. The lower bounds of the packet counts in traffic still allow 24 ``pkt_clk`` cycles for a packet
to be counted, which the interface does not state, so a slower but legal design would fail them.

Release 1.3 plan
----------------

Release 1.3 is the next base: the counter clear folded into the RTL, and spare cells for metal-only ECOs after the
masks are made (specification, Counter clear and Spare cells). The plan was read by a reviewer before it was
adopted, and the findings S1 to S5 were fixed in it. A second reviewer then read the spare-cell plan and the folded
RTL's plan with the requirements and the specification, before the spare-cell stage was written, and worked the
cases of the R13 findings through it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop with its clock pin tied is an unclocked register, which ``constrained`` reports in every mode and
       corner, and a ``dont_touch`` spare flop stops the tree builder.
     - critical
     - Spare flops are not ``dont_touch``, and their clock pins go on their domain's root net before the clock tree,
       so that they are balanced sinks counted in skew and insertion. D, scan input and scan enable are tied, and no
       chain reaches them. Only gates and tie cells are ``dont_touch``.
     - ``constrained`` in the early run of the trial and in the release run; ``make spare-check`` (each flop's
       clock traced to its domain's root); ``make clock-tree``
   * - S2
     - The base fix-up repairs hold to 4 ps (release 1.1: +2.9 ps at FF), and +10.1 ps at FF in func and capture
       came only from the release 1.2 ECO's own hold repair, which leaves with the ECO, so both modes would fall back
       below the +6 ps that the integration notes allow for a flat top.
     - major
     - The hold repair to 10 ps with a 60 ps setup guard moves into the base's post-route repair
       (``flow/eco_procs.tcl``), and the shift mode's threshold swaps follow it as a base stage
       (``make shift-hold``).
     - hold at FF in each mode in the release 1.3 candidate's run: +8.1 ps in func, shift and capture by sign-off,
       after the fix-up's margin was raised to 8 ps, because the full route took the repair's 10 ps to -9.0 ps on
       one SRAM write-data pin (``runs/release_1_3.rst``)
   * - S3
     - The release 1.2 synthesis of the patched RTL had 86,537 cells, 494 more than release 1.1, worth up to
       0.18 points of starting utilization, against a floorplan check that fails above 53.0% and a start of 52.9%.
     - major
     - The clear is a term of each counter's existing synchronous reset. Synthesis and the floorplan check run on
       the folded RTL before the spare-cell work, and added cells would be recovered above 53.0%.
     - ``make floorplan-start`` on the first synthesis of the folded RTL: 85,944 cells, 11,501 um2, 52.9%. The
       86,537 cells were the count of release 1.2's spliced equivalence reference, not of a synthesis of the patched
       RTL, which also gave 85,944.
   * - S4
     - The plan allowed ``tool:`` rows and targets missed after three attempts, but asked for SIGNOFF PASS, which
       any pending row turns into SIGNOFF OPEN.
     - minor
     - Done is SIGNOFF PASS, or SIGNOFF OPEN with only those rows, in which case the README says that release 1.3 is
       not signed off and release 1.2 stays the signed-off release.
     - the release run's verdict; README
   * - S5
     - Spares sized for a typical net cannot repeat the clear's change, which moved counter reset pins on nets of
       28 to 70 loads to a new tree buffer, and a metal-only change cannot add such a buffer.
     - minor
     - The register block's and the counters' clusters carry two BUFx5 each, the size of the clear's tree buffers.
     - the specification's cell mix; ``make spare-check`` (count of each kind in each cluster)
   * - R13-1
     - k-means over all 813 register-block flops put two of its four clusters on the 304 setting flops in the south
       band, 42 and 49 um from the clear's nearest cell. The clear's address decode then reached one register cluster,
       and five of its 34 cells (two AND5, an AND4, a NOR3 and the OR5) had no spare of their kind within 20 um.
     - major
     - The register block's clusters follow its control registers and core counters, not its setting arrays, and
       the register clusters carry AND5 and OR5 gates.
     - the stage report of the trial and the release run (cluster sites and the registers that place them);
       ``make spare-check`` (mix of each register cluster)
   * - R13-2
     - 685 of the context pipeline's 1,743 registers and 312 of the atomic unit's 421 sit in the macro channels,
       where no cluster stood; the worst lay 50 um from a cluster, about 78 ps of wire on an x1 gate at SS inside the
       forwarding loop.
     - major
     - A channel that the north pins do not cross takes a cluster where it holds logic (the channel of bank 3). The
       three channels under the north pins stay free, as the plan requires, so a fix there pays a longer wire; the
       specification states the distances and the README lists it.
     - the stage report (distance of every standard cell below the macro row and in the channels to its nearest
       cluster); README open items
   * - R13-3
     - The flop rule counted gated FIFO words as a domain's flops and asked for only 8 within 15 um. The dispatcher's
       core flop, with 2 flops of the root net near it, reached 62.4 ps of clock pin slew at TT against the 60 ps
       limit, and one context-pipeline pkt flop became ``pkt_clk``'s latest sink (insertion 297.0 to 304.0 ps, skew
       37.2 to 43.8 ps, at CTS).
     - major
     - Only flops on the domain's root net count, and a cluster gets a domain's flop only where 20 of them, one tree
       leaf, lie within 15 um.
     - ``make clock-tree`` (skew, insertion and clock pin slew in every mode and corner) in the release run; the
       trial's clock tree figures. In the release 1.3 candidate the clock pin slew stayed under 38.8 ps at SS, but
       ``core_clk`` missed its skew and insertion limits between the register block and the bank 3 SRAM, a miss
       that stands open (README)
   * - R13-4
     - The derivation misread the clear: it added seven tree buffers (five BUFx5, a BUFx6f and a BUFx2 on 28 to 75
       loads), not four, and its release's 12 hold buffers came from raising the hold margin over the whole block;
       none of them is in the register block or the counters. Six BUFx5 within 20 um of the counter branches left no
       margin.
     - minor
     - The figures are corrected, and each register cluster carries three BUFx5.
     - the specification's derivation; ``make spare-check`` (mix)
   * - R13-5
     - The 20 um reach has no timing basis: the register port's worst path keeps 21 ps of setup slack, and a spare
       20 um from a change's ideal place adds up to 40 um of wire, about 27 ps on an AND2 at SS.
     - minor
     - No change to the plan. The specification states the delay and that a change on the register port's paths must
       take the register block's clusters.
     - the specification (Spare cells)
   * - R13-6
     - ``make spare-check`` holds every spare to tied inputs and open outputs, so the next ECO's layout would fail it
       for every spare that the ECO uses.
     - minor
     - ``SPARES_USED`` names the used spares (the list that the ECO's ``[frozen]`` table gives under ``except``), which
       the check then holds only to their kind and place.
     - ``tests/spare_check_bad.sh``: a copy with one spare driving another fails the check, and passes with both
       named in ``SPARES_USED``
   * - R13-7
     - The fold is sound (``rtl/`` equals the release 1.2 patch, and the floorplan starts at 52.9%), but three texts
       were false: the specification still called the clear an ECO with the release 1.1 trees, the RTL justified the
       clear's form by register names in the layout, and the counter proof assumed the select is never 7, so it never
       covered a clear.
     - minor
     - The texts are rewritten, and the proof covers the clear: each counter is 0 after a clear cycle, and holds or
       steps by its event otherwise.
     - ``make formal-counter-carry``, seen to fail on a copy whose clear leaves the beat count

Review of the packet-domain settings
------------------------------------

The packet domain read the per-port settings live across the crossing, and a reset of one domain alone with the
other clock slow or stopped let the other side take a stale FIFO entry. The change that followed (specification,
Resets, Register handshake and Packet-domain settings) was given with the requirements, the specification and the
interface document to a reviewer who had no part in it. The reviewer ran the proposed FIFOs and reset control in a
simulation of their own, with resets swept over clock stops, slow clocks and overlaps, raced a core reset against a
setting access with wire skew on the select and data, and compared a synthesis of the proposal with the previous
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The proposal zeroed a side's own pointers once it saw the other side's hold. With ``pkt_clk`` restarted 0.7
       to 3.8 ns before a core reset of 100 ns ended, the packet side zeroed its read pointer while the core side
       kept its write pointer at 30, and 30 old descriptors were sent again. The mirror case took 14 old requests
       again, and a 40 ns reset with the other clock at 20 ns took 16 old descriptors or 14 old requests. Without
       limits on the clocks, 8 of 300 swept cases failed.
     - critical
     - A held read side discards every entry by following the synchronized write pointer, and a write side stays
       held until it has seen the other side's hold end. The pointers are zeroed only while both resets are seen
       together. The reviewer's own model of that fix, without the write side's wait, failed in none of 300 swept
       cases.
     - ``+test=reset_core`` (core resets with ``pkt_clk`` stopped, and with it at 20 ns), ``+test=reset_pkt``
       (packet resets with ``core_clk`` stopped, and with it at 5 and 20 ns)
   * - P2
     - The proposal added about 150 flops, and its settings words held their values through a multiplexer on every
       flop, so the floorplan started at 53.1% against 53%.
     - major
     - Each settings word is clocked through a gate of its own, hung on the register tree like the FIFO words, so
       its flops need no hold multiplexer.
     - ``make floorplan-start``
   * - P3
     - A core reset with ``pkt_clk`` stopped ended a TEMPLATE4 write while the packet side still saw its request
       high. The next access, a SEED_LO write, loaded its select and data under that old request, and with 400 ps
       of skew between the select and the data the packet side could write the TEMPLATE4 value into SEED_LO and
       acknowledge it.
     - major
     - The core raises a request only once the packet side's synchronized request, returned through a two-stage
       synchronizer, is low, and loads the select and data only in the cycle in which a request rises.
     - reasoning and the crossing check (the select and data are qualified by the synchronized request). No bench
       run reaches the skew itself, since a zero-delay simulation has none. ``+test=reset_core`` (a setting write
       ended by a core reset) checks the loads around it: with the select and data loaded in every cycle, the
       stale request took the bus's later values and cleared the counters or wrote PEER_QP_BASE.
   * - P4
     - With ``pkt_clk`` stopped throughout a core reset, the request in the core side's output register was lost,
       against the proposal's statement that such a reset keeps every FIFO entry.
     - minor
     - None in the logic. The interface states what such a reset does: the core side empties the request FIFO,
       its output register included, and the descriptor FIFO keeps its entries.
     - ``+test=reset_core`` (core reset with ``pkt_clk`` stopped throughout)
   * - P5
     - Both resets overlapping for only a few cycles can zero a write pointer after the other side's read side has
       stopped following it, and the read side then takes old entries again.
     - minor
     - None in the logic. The interface requires overlapping resets to be asserted together for 8 cycles of the
       slower clock, which the specification derives (Resets), and states that the outcome of a shorter overlap is
       not defined. The staggered phases of ``+test=reset_both`` overlap by 12 and 20 cycles.
     - none (a stated limit)
   * - P6
     - A setting write waits for a frame boundary, so it waits without limit while ``tx_tready`` stays low, and it
       waits like a packet counter read during a packet reset or with ``pkt_clk`` stopped. The register port takes
       no other access meanwhile.
     - minor
     - The interface (Registers) and the integration notes state the waits.
     - ``+test=registers`` (settings written under acknowledged sends and while ``tx_tready`` is held low),
       ``+test=reset_pkt`` (a setting written while the packet reset is held), ``+test=reset_core`` (a waiting
       setting write ended by a core reset)
   * - P7
     - The read engine decoded a READ's MTU code after its load multiplexer, whose select depends on the arbiter's
       grant, so the decode lay in series on the grant's path into the engine's length compare.
     - minor
     - Both inputs of the multiplexer, the waiting entry and the pushed descriptor, are decoded before it.
     - reasoning; setup of the engine's paths is judged by sign-off on the layout
