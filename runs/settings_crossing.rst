Packet-domain settings, one-domain resets and router violations
===============================================================

Three faults of the release 1.3 candidate (7d7335d) were mended together, and the block was laid out once for all of
them. The per-port settings were ``core_clk`` registers that the packet domain read live at several stages of a frame,
so a write or a core reset could give a frame two sets of settings and a READ two MTUs. A reset of one domain alone
could let the other side take a stale FIFO entry when its crossing reset arrived a cycle after the other side's zero
pointer. And the post-route stages counted the router's violations without failing on them. The specification and
the interface give the mended rules (specification, Packet-domain settings and Resets; interface, Registers and Clocks
and resets).

Bench
-----

Each new check was first run on the candidate's RTL, where it failed, and then on the mended RTL, where every run of
the bench passed (12 runs, 11.9 s). The first failure of each on the candidate's RTL:

================================================= ===============================================================
Phase (run)                                       Failure on the candidate's RTL
================================================= ===============================================================
settings written under sends (registers)          ``frame ... carries ICRC 0xf74647b3, but its bytes give 0xdde00b38``
SEED written under read responses (reads)         ``egress frame of 4158 bytes ... fits no set of settings``
MTU written while reads wait (reads)              ``QP 178: egress frame of 4158 bytes, expected 318``
core reset while responses leave (reset_core)     ``egress frame of 4154 bytes ... with an unknown destination QP``
core reset, ``pkt_clk`` stopped (reset_core)      ``QP 54: unexpected egress frame, opcode 0x12 PSN 0x608903``
core reset, ``pkt_clk`` at 20 ns (reset_core)     ``QP 54: unexpected egress frame, opcode 0x12 PSN 0x6088f9``
packet reset, ``core_clk`` stopped (reset_pkt)    ``REQUESTS: register 0x200 read 0x0000001f, expected 0x0000001e``
packet reset, ``core_clk`` at 5 ns (reset_pkt)    ``REQUESTS ... read 0x0000014b, expected 0x0000014a``
================================================= ===============================================================

A run stops at its first failure, so the later checks of a run were shown failing on copies of the bench that run
each check alone after the same setup. At 5 ns only one of the 20 reset positions, 0.25 ns apart, met the old fault,
so the positions are swept. ``make ci-bench`` on the mended RTL passed: coverage 99.6% of lines and 99.1% of branches
by the bench alone, mutants 93.3% and 85.0% (survivors below).

Review of the mend
------------------

A reviewer who had no part in the mend worked cases through the first version (design review, P1 to P7). Two
findings changed the design before any layout. The first version cleared each FIFO side's pointers once the other
side was seen holding; with ``pkt_clk`` restarted 0.7 to 3.8 ns before a core reset ended, the packet side cleared its
read pointer while the core side's hold had already ended with its write pointer at 30, and 30 old descriptors were
sent again. The read side now follows the write pointer while it is held, and pointers are zeroed only while both
resets are held. And the first version started at 53.1% utilization.

Area
----

The first synthesis of the mended RTL gave 86,406 cells and 11,580.2 um2, and the floorplan check read::

    utilization: 53.1% (floorplan; target 53% at the floorplan)
    FAIL: starting utilization 53.1% is not between 51.5% and 53.0%

``make area-table`` put the change at +9.4 um2 by module (12,903.8 against 12,913.2 um2), so most of the 79 um2 of the
flat synthesis was synthesis variation. The settings moved 408 flops from the register block (719.9 to 401.2 um2)
into ``rsp_pkt_settings`` (355.1 um2), where a hold multiplexer (AO32) and an inverter served every bit. Clocking
each of the 15 settings words through a gate of its own, as the FIFO words are, took the multiplexers out: a
synthesis of the module alone went from 231.2 to 172.3 um2. The next synthesis gave 85,188 cells and 11,482.7 um2,
and the floorplan started at 52.8%.

Clock tree trials
-----------------

The flow of the mended RTL ran to the clock tree in the working build. The clock tree check with placement estimates
(``scripts/clock_tree.tcl`` on ``4_cts.odb``, SS) read:

=================================== ================== ================== ================== ==================
Change                              ``core_clk`` skew  ``core_clk``       ``pkt_clk`` skew   ``pkt_clk``
                                                       insertion (shift)                     insertion (shift)
=================================== ================== ================== ================== ==================
first trial (a333c6a)               62.3 ps            295.4 ps           46.3 ps            343.8 ps
dummy branch removed, SRAM buffer   75.8 ps            308.8 ps           45.5 ps            310.0 ps
midway to the nearest driver
SRAM taps by arrival                not measured       not measured       not measured       not measured
release run (a1d5a96)               62.3 ps            295.4 ps           45.5 ps            310.0 ps
=================================== ================== ================== ================== ==================

In the first trial the tree builder had hung a delay chain ending in dummy loads (``clkload`` cells without an output
net) on the settings' word gates. The word gate stage removed only buffers without loads, so the chain stayed on
``pkt_clk``'s root, and the split buffer ``clkbuf_regs_3_pkt_clk`` stayed in every register's path::

    clkbuf_regs_3_pkt_clk   BUFx8_ASAP7_75t_SL   arr  88.4  net pkt_clock (3 pins)
    clkbuf_0_pkt_clock      BUFx8_ASAP7_75t_SL   (load on pkt_clock: delaybuf_1, delaybuf_2, clkbuf_1_1__f, clkbuf_leaf_5, clkload129)

Branches that end only in dummy loads are now removed, the split buffer is bypassed (17 buffers removed against 5),
and the register mean fell from 334.2 to 298.4 ps.

The latest ``core_clk`` sink was the clock pin of ``ctx_ram_b3_m1`` (287.2 ps against a register mean of 256.8 ps).
Its buffer hung on the leaf-level net of the nearest flop, whose driver ``clkbuf_4_12__f_core_clock_regs`` stood
110.6 um away, on a net of 11 pins spanning 110.8 by 51.3 um. The placement leaves 11 cells in the bank 3 channel
(release 1.3: over 100), so no leaf-level driver stands nearer. Placing the SRAM's buffer midway to that driver made
it worse: 75.8 ps of skew and 110.9 ps of clock pin slew at the SRAM. A third version kept the buffer at the pin and
took the tree net within 120 um whose arrival brings the pin to the registers' mean, measured on placement estimates
and corrected once, as the word gates' buffers do. Its choices jumped between tree nets
100 um apart, and after the correction the SRAM pins lay from -37.7 to +37.4 ps of the registers' mean (264.6 ps),
against 287.2 ps for the latest one with the release 1.3 taps. The SRAM buffers therefore went back to the net of the
nearest flop's leaf, as in release 1.3 (a1d5a96), and the release run below measures that tree once routed. The
dummy-branch removal stays.

A later synthesis of the working build showed ``make reset-xcheck`` failing: ``tx_tvalid`` and ``tx_tlast`` went
unknown 21 ns after both resets were released. The descriptor FIFO's write pointer had stayed unknown from power-up,
although its Gray copy was zeroed::

    \u_descriptor_fifo/write_gray[0]     QN  x at 0 ns, 1 at 8.1 ns
    \u_descriptor_fifo/write_pointer[0]  QN  x at 0 ns, x at 62 ns

With the zero nested under the hold, synthesis gave the pointer an enable and a reset that met in
``D = (QN | A) & B``, which under the reset is Q AND NOT Q: zero for any value that a flop can power up with, but
unknown in a four-state simulation. The zero now takes priority (225dabf), and the check passes on a synthesis of that
RTL, whose floorplan starts at 53.0%. The release run below had already passed synthesis and does not have it.

First release run
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of a1d5a96 with an empty ``build/``, the locked limits
beside it and the Makefile's 12 threads. It ran through the detailed route and the post-route repair, and was stopped in the fix-up, so the run has no final layout, sign-off or own checks. The early stages shared the machine with CI for about 25 minutes, and the post-route repair with a second CI run.

=============== ========== ==================================================================================
Stage           Time (s)   Result
=============== ========== ==================================================================================
synthesis       289        85,188 cells, 11,482.7 um2
floorplan       144        52.8% starting utilization
global place    617
placement       176
scan            8          12 chains of 824 or 825 flops on ``pkt_clk``, 4 of 710 on ``core_clk``
spare cells     23         32 clusters, 816 cells, 81.0 um2, 38 spare flops
clock tree      534        ``core_clk`` 62.3 / 295.4 ps, ``pkt_clk`` 45.5 / 310.0 ps (skew / insertion, SS,
                           placement estimates, worst mode)
global route    887        no overflow; setup +1.95 ps by the flow's estimate after repair; 307 hold buffers
detailed route  3,583      0 router violations (``route_check.txt``)
fill            47
post-route      5,066      before: setup -21.7 ps, hold -3.3 ps, 17 slew misses; 401 cells added and 5
repair                     resized; full route of the data nets with 0 router violations; after: setup +9.2 ps,
                           hold -0.8 ps, 8 slew misses
fix-up          stopped    25 cells added; setup +9.2 ps and hold +8.1 ps by the repairs' estimate; 48 nets
                           routed again, 216 router violations after the first iteration when the run was stopped
=============== ========== ==================================================================================

The detailed route took 3,583 s against 2,611 s for the release 1.3 candidate, its iterations about 17 minutes each
at first, and the post-route repair's full route was as slow (5,066 s for the whole stage, against 3,207 s). The
settings now sit in the south band beside the packet builder (x 118 to 147 um, y 15 to 30 um), where the builder
reads them in both of its beat formations, so that band carries more wire than in the candidate, whose settings sat
in the register block to the north. This was read from the placement and the router's log, not measured.

The post-route repair began from -21.7 ps of setup at SS, on the forwarding loop and the register read path, and
from two clock leaves over 60 ps of slew at TT (92.0 ps on ``clkbuf_leaf_108_core_clock_regs``), which it swapped to
BUFx16f as in the candidate's run. Its own reading after the full route::

    router violations 0 after the full route
    after   setup WNS     9.2 ps TNS       0.0 ps  hold WNS   -0.8 ps TNS     -1.3 ps  slew 8  capacitance 0  fanout 0

The fix-up stage, which repairs such leftovers and routes only the nets that it changes, was running when the
run was stopped. Whether the routed ``core_clk`` tree meets its limits, and every sign-off figure, are not known from this
run.

SRAM taps after routing
-----------------------

The clock tree check on the post-route repair's output of the a1d5a96 run (``5_3_eco.odb`` with its extraction, SS)
showed how the tree had come out of routing:

========== ========= ================== ============================ ========================================
Clock      Mode      Skew               Insertion                    Latest sinks
========== ========= ================== ============================ ========================================
core_clk   func      87.8 ps (fails)    325.8 ps                     ``ctx_ram_b3_m1`` 325.8, ``ctx_ram_b3_m0``
                                                                     324.7, ``ctx_ram_b2_m1`` 320.1 ps
core_clk   shift     87.8 ps (fails)    334.4 ps                     the same SRAMs
pkt_clk    func      47.1 ps            298.6 ps                     a spare flop
========== ========= ================== ============================ ========================================

The latest flop stood at 311.3 ps and the earliest at 237.9 ps, so the flops alone spread over 73.4 ps and the three
SRAMs added 14.5 ps. All four SRAM buffers of banks 2 and 3 hung on one tap net, ``clknet_4_12__leaf_core_clock_regs``,
driven from x 159 um, together with five leaf buffers. Routed, that net ran 112.6 um on M4, 45.9 um on M5 and 22.5 um
on M7 out to the bank 3 SRAM at x 269 um, and the slew at the far SRAM buffer's input was 175 ps at SS, against 53 ps
at the driver. Its own leaves held the latest flops (308.0 to 311.3 ps). The clock tree stage cannot see this, because
its estimate puts clock wires on M5 along a Steiner tree (62.3 ps), and the three earlier tap changes had been judged
on that estimate.

The post-route repair now moves such SRAM buffers off the tap net (``flow/eco.tcl``). ``flow/clock_leaves.tcl`` lists
each tap net whose SRAMs arrive late at TT, and the repair gives that net's SRAM buffers a BUFx16f of their own, fed
from the input of the tap net's driver and placed among them, and routes the three nets again. On the filled layout of
the a1d5a96 run it placed ``sram_clock_branch_0`` at (229.0, 88.0) um and gave the new net 27 routing guides. By the
repair's own estimate, whose new nets are estimated from placement, the bank 3 SRAM's clock arrived at 262.6 ps (late,
SS) against 348.0 ps, and the bank 3 address paths, which had used the late clock, fell to -53.8 ps of setup for the
repair to recover. That trial stopped at global routing.

The second release run below first ran the repair with the first version (d10643a), which listed a tap whose SRAMs
arrived within 10 ps of the latest flop at TT. On that run's layout the same four SRAMs hung on
``clknet_4_14__leaf_core_clock_regs``, whose wire reached 128 um from its driver, and stood 42 to 59 ps after the flops'
mean at TT, but a leaf over the slew target, which the same repair swaps to BUFx16f, held the latest flop later still,
so no tap was listed. That repair was stopped 21 minutes in. The criterion now compares each SRAM with the mean of its
clock's flops, with a margin of 30 ps (1eea69a). Run on the filled layouts of both runs, it lists the one late tap net
of each and no other SRAM:

=============== ======================================= ============================ ============================
Filled layout   Tap net listed                          Late SRAMs, from the mean    Other SRAMs
                                                        (TT)
=============== ======================================= ============================ ============================
a1d5a96 run     ``clknet_4_12__leaf_core_clock_regs``   +37.9 to +52.9 ps            -18.4 to +0.1 ps
d10643a run     ``clknet_4_14__leaf_core_clock_regs``   +42.2 to +58.8 ps            -1.0 to +8.6 ps
=============== ======================================= ============================ ============================

The next repair with it (1eea69a) made the branch buffer and then stopped in ``repair_design`` with EST-0104
(inconsistent parasitics state), because the cell and its net were made after the estimate. The repair now estimates
and reads the extraction again after making a branch (dfecdc7), and the run went on from there.

Second release run
------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 3e32f87 with an empty ``build/``, the locked limits
beside it and the Makefile's 12 threads. The clone was moved forward four times, and back once, before the stages that
the commits change, and each time ``make signoff`` was started again in it, so that the stages whose inputs had not
changed were kept by their content stamps:

* d10643a, during the detailed route: the SRAM branch in the post-route repair (above).
* 1eea69a, 21 minutes into the post-route repair, which was stopped: the criterion against the flops' mean.
* dfecdc7, after the post-route repair had stopped with EST-0104: the estimate after the branch.
* 2f65c7b, in the final report, which was stopped: the fix-up now also repairs hold that is met but under its
  margin. The post-route repair had left +1.1 ps at FF, and the fix-up had copied the layout unchanged. This fix-up
  added 7 hold buffers, but the router stopped on a pin without an access point (DRT-1231), and its second route
  went from 416 to 365 violations in two iterations of about 12 minutes each. It was stopped, since it converged no
  faster than the incremental route that stalled in release 1.1, and the clone went back to dfecdc7, whose fix-up copies the layout unchanged. Release
  1.3 is therefore the layout of dfecdc7, and 2f65c7b's fix-up has not been routed to the end.

=============== ========== ==================================================================================
Stage           Time (s)   Result
=============== ========== ==================================================================================
synthesis       305        85,675 cells, 11,530.4 um2
floorplan       146
global place    630
placement       212
scan            10         12 chains of 824 or 825 flops on ``pkt_clk``, 4 of 710 on ``core_clk``
spare cells     27
clock tree      587
global route    1,233      no overflow; 693 hold buffers
detailed route  4,981      0 router violations (``route_check.txt``)
fill            59
post-route      5,879      before: setup +3.2 ps, hold -4.0 ps, 112 slew misses; one clock leaf swapped; the
repair                     bank 2 and 3 SRAM buffers moved to ``sram_clock_branch_0``; 126 cells added and 3
                           resized; full route of the data nets with 0 router violations; after: setup +6.2 ps,
                           hold +1.1 ps, no slew miss
fix-up          240        no violation by its reading (hold +1.1 ps), layout copied unchanged
shift hold      175        2 threshold swaps; shift hold at FF from +1.10 to +2.78 ps by its reading
final report    479
GDS             137
=============== ========== ==================================================================================

Sign-off ended::

    PASS  slack        54 of 54 items passed, 526 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  mutants      2 of 2 items passed, 1378 s
    SIGNOFF PASS rsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran beside sign-off in the same clone (``make -k own-checks``), and the second pass of them that
``make signoff`` starts after sign-off was stopped. The clock tree check failed in all nine mode and corner pairs on
``core_clk``::

    ss   shift    core_clk clock scan_clk  sinks  5408 flops 10 macros  skew  103.6 ps  insertion  357.3 ps  (min  253.7)  clock pin slew  58.2 ps  FAIL
         earliest u_descriptor_fifo/g_word[12].word_data[42]$_DFF_P_/CLK, latest u_descriptor_fifo/g_word[12].word_data[82]$_DFF_P_/CLK

The spare check on broken copies failed because its expected line for the copy without cluster fill3 still had the
form before 709bb38; the check itself refused that copy (``FAIL: 31 clusters and 0 in channels, the plan gives 32 and
at most 2 in channels``). ``tests/spare_check_bad.sh`` of ac1b0b4 expects the new line and passed on this layout. The
cell count (90,163, 2.9% over the plan), the floorplan checks (53.0% at the start, 55.0% final), the SLVT share
(10.9%), the spare check (32 clusters, 814 cells), the router violation check on broken reports, the OCC pulses, the
scan flush of all 16 chains (12,729 flops, 36 spare flops off the chains), the four-state reset, the FIFO bypass and
both proofs passed.

========================================== ======================== ========================
Figure                                     1.3 candidate            Release 1.3
========================================== ======================== ========================
cells (placed)                             89,902                   90,163
standard-cell area (um2)                   12,947.8                 13,034.0
final utilization                          54.76%                   55.00%
wire length (um)                           726,725                  759,805
power (mW, estimate)                       75.57                    75.35
setup, func and capture SS (ps)            +32.7                    +1.7
hold, every mode at FF (ps)                +8.1                     +2.8
``core_clk`` skew / insertion, SS (ps)     101.6 / 355.1            103.6 / 357.3
``pkt_clk`` skew / insertion, SS (ps)      52.5 / 310.4             50.5 / 321.2
========================================== ======================== ========================

The clock tree after the SRAM branch, measured on the post-route repair's output with its extraction (SS, func):
the bank 2 and 3 SRAMs arrived at 288.3 to 293.6 ps against 311.9 to 329.0 ps on the filled layout, and the flops and
SRAMs outside the descriptor FIFO's word 12 spread from 230.4 to 296.9 ps (66.5 ps). Word 12's 160 flops spread from
227.4 to 331.0 ps. Its gate drives 16 leaf buffers from one BUFx16f at (179.8, 87.2) um over a net that reaches x 148
to 210 um and y 56 to 87 um, and the far leaves' inputs see 250 to 265 ps of slew at SS, against 27 ps at the near
ones. The word gate stage takes the middle level out of each word's tree, which suits a word whose flops lie together,
and this placement spread word 12. Branching such long clock nets in the post-route repair, as the SRAM taps now are,
is the next step and has not been tried.

Hold came out at +2.8 ps at FF, under the block's 6 ps, because the post-route repair left +1.1 ps with no violation
and the fix-up of dfecdc7 then kept the layout as it was (see the list above for 2f65c7b). Setup fell from +32.7 to
+1.7 ps against the candidate; the worst paths were not read in this run.

Clean checkout of c01d4fa and edccf81
-------------------------------------

The fix-up of c01d4fa is that of dfecdc7 with a longer comment: it repairs only a violation of setup, hold or an
electrical limit, and copies a layout with none unchanged. Every other stage script and setting is as in dfecdc7.
``make signoff`` ran in a fresh clone of c01d4fa with an empty ``build/``, the locked limits beside it and the
Makefile's 12 threads, on a host of 15 cores at 2.0 GHz, with CI (``.ci/run``, at the lowest priority) beside it for
its first 34 minutes. CI passed. The run was stopped in the post-route repair's full route, at its 3rd iteration
(2,492 violations after the 2nd). The clone was then moved forward to edccf81, whose commits after c01d4fa change only
the README, this record and ``signoff/pending``, and ``make signoff`` was started again in it on the same host. The
content stamps kept every stage up to the fill, and the post-route repair ran again from its start. The times below
are those of the run that made each stage's output.

=============== ========== ==================================================================================
Stage           Time (s)   Result
=============== ========== ==================================================================================
synthesis       495        85,675 cells, 11,530.4 um2, as in the release run
floorplan       205
global place    768
placement       205
scan            12         12 chains of 824 or 825 flops on ``pkt_clk``, 4 of 710 on ``core_clk``
spare cells     32         32 clusters, 814 cells
clock tree      884
global route    1,595
detailed route  7,707      0 router violations (``route_check.txt``)
fill            59
post-route      9,149      before: setup +3.2 ps, hold -4.0 ps, 112 slew misses; one clock leaf swapped; the
repair                     bank 2 and 3 SRAM buffers moved to ``sram_clock_branch_0``; 126 cells added and 3
                           resized; full route of the data nets with 0 router violations; after: setup +6.2 ps,
                           hold +1.1 ps, no slew miss
fix-up          280        no violation by its reading (hold +1.1 ps), layout copied unchanged
shift hold      191        2 threshold swaps; shift hold at FF from +1.10 to +2.78 ps by its reading
final report    567
GDS             145
=============== ========== ==================================================================================

Sign-off ended::

    PASS  slack        54 of 54 items passed, 640 s
    PASS  mutants      2 of 2 items passed, 1920 s
    PASS  drc          3 of 3 items passed, 1937 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS rsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, which holds release 1.3's, and passed; among
them: 85,675 cells synthesized, 13,034 um2 of standard cells, 75.354 mW (an estimate), setup
+1.703 ps and hold +2.778 ps. Every step that this run shares with the release run gave the release run's figures,
so the head builds release 1.3's layout again. The post-route repair took 1.56 times as long as in the release run.

The own checks ran after sign-off, as ``make signoff`` starts them. The clock tree check failed in all nine mode and
corner pairs on ``core_clk``, as in the release run::

    ss   shift    core_clk clock scan_clk  sinks  5408 flops 10 macros  skew  103.6 ps  insertion  357.3 ps  (min  253.7)  clock pin slew  58.2 ps  FAIL
         earliest u_descriptor_fifo/g_word[12].word_data[42]$_DFF_P_/CLK, latest u_descriptor_fifo/g_word[12].word_data[82]$_DFF_P_/CLK

``pkt_clk`` gave 50.5 ps of skew and 321.2 ps of insertion (SS, shift). Every other own check passed: the cell count
(90,163), the floorplan checks (53.0% at the start, 55.0% final), the SLVT share (10.9%), the spare check (32
clusters, 814 cells), the spare check on broken copies, the router violation check on broken reports, the OCC pulses,
the scan flush, the four-state reset, the FIFO bypass and both proofs. Its recipe therefore ended with status 1
(``make: *** [Makefile:384: signoff] Error 1``), on which GNU make exits with status 2; the exit status of this
run, started in the background, was not kept.
