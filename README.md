# Hartland-RSP responder partition

Hartland-RSP is the RoCEv2 responder of one 400GbE port of an RDMA load-tester chip. It answers up to 2,048
emulated queue pairs at line rate: requests arrive on a 512-bit AXI4-Stream bus on `pkt_clk`, a six-cycle pipeline on
`core_clk` reads and updates each queue pair's context in SRAM, and acknowledgements, read responses with generated
payload and atomic acknowledgements leave on a second 512-bit bus with their ICRC. The partition is one flat level,
`rsp` (top module `rsp_top`), in ASAP7 with OpenROAD-flow-scripts, with ten `fakeram_256x64` macros, closed at 800 MHz
in the modes func, shift and capture.

![Routed layout of release 1.3](runs/rsp_final.png)

The picture is the release 1.3 layout (`make picture-final`), with each of the 33 spare-cell clusters drawn as a black
square of 4 um (the pin rows on the south and north edges are drawn black too).

## Releases

| Release | Commit | Verdict | Run that gave its figures |
|---|---|---|---|
| 1.0 | 51d9747 | SIGNOFF PASS (`--release`, 28 passed) | a clean build of 6459b64, then the ECO, final report, GDS and sign-off again at e966946 (`runs/release_run.rst`) |
| 1.1 | 652ef99 | SIGNOFF PASS (28 passed, lock included; `--release`, 29 passed) | `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in a fresh clone of 4857710 with an empty `build/` and the locked limits beside it (SIGNOFF FAIL on one net's slew and one hold pin), then again in the same clone at 652ef99, which adds the post-route fix-up: every stage up to the ECO kept its database, and the fix-up, final report, GDS, sign-off and own checks ran (`runs/release_1_1.rst`) |
| 1.1, rebuilt | d92b654 | SIGNOFF PASS (29 passed, lock and record included); every own check passed | a plain `make signoff` in a fresh clone of d92b654, which pins the thread count to 12 and changes nothing else, with an empty `build/` and the locked limits beside it: 167 minutes, one uninterrupted run, every figure equal to release 1.1's (`runs/release_1_2.rst`) |
| 1.2 | 2e0cc59 | SIGNOFF PASS rsp (28 passed) and SIGNOFF PASS rsp-counter_clear (29 passed), lock included in both; every own check passed | `make signoff SIGNOFF_ARGS=--record` in a fresh clone of 2e0cc59 with an empty `build/` and the locked limits beside it: 243 minutes, one uninterrupted run at the Makefile's 12 threads, base flow, ECO, both sign-off configurations and the own checks (`runs/release_1_2.rst`) |
| 1.3 candidate | 4b6531a | not signed off: SIGNOFF PASS rsp (28 passed, lock included), but the own clock tree check fails on `core_clk` (skew 101.6 ps, insertion 355.1 ps); every other own check passed | `make signoff SIGNOFF_ARGS=--record` in a fresh clone of e187ea2 with an empty `build/` and the locked limits beside it, through the filled layout; the post-route repair stopped (EST-0104), and the same clone went on from it at 8586c8b, and from the fix-up at 4b6531a, so the figures are not from one uninterrupted run (`runs/release_1_3.rst`) |

Release 1.2 (2e0cc59) stays the signed-off release. Release 1.3 is the next base: the counter clear in the RTL and
spare cells for a metal-only fix. Its candidate at 4b6531a passes sign-off and every own check but one: the
`core_clk` tree misses the specification's skew and insertion limits, and the figures come from a run that was
resumed twice in one clone. It is not signed off until one uninterrupted `make signoff` of a commit that closes the
tree passes. Commits after 4b6531a change only documents, the run record and the layout picture.

Release 1.2 stays buildable from its own commit: `git checkout 2e0cc59 && make signoff` builds the release 1.1 base
and the counter clear ECO on it, with the ECO's patches, scripts and `signoff/rsp_eco.toml` as they were. None of
them is at the head any more.

## Targets and results

The figures are those of the release 1.3 candidate from the run named above, with release 1.2's (its ECO layout) in
brackets where they moved. Figures that rest on the SRAM's typical-only model (its timing at SS and FF, its 2.5 mW) are estimates.

| Target | Specification | Measured |
|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** rsp: 28 passed (lock included); N/A: frozen, antenna, rebuilt, levels, faults, record (a `--record` run writes it). Not signed off: the own clock tree check fails (below) |
| starting utilization | 53% | **52.9%** at the floorplan (85,944 cells synthesized); 54.76% final, 54.53% without the spares (54.39%) |
| cells | planned 87,618 (trial synthesis), locked ceiling 100,000 | 85,944 synthesized (86,043 for release 1.1's RTL), 89,902 routed (88,413) |
| standard-cell area | no target | 12,948 um2 routed (12,812), of which 85 um2 spares and about 51 um2 more hold buffers (4,196 against 3,500) |
| spare cells | about 1% of the cells, from the block's ECOs | 33 clusters, 845 cells (1.0% of the synthesized cells), 85.1 um2, 44 spare flops (14 `core_clk`, 30 `pkt_clk`); `make spare-check` passes |
| scan flops, pkt_clk / core_clk | 9,900 / 4,500 | 9,432 / 3,194, plus 2,512 plain storage flops and 44 spare flops off the chains |
| scan chains | 16, at most 900 flops | 11 x 857-858 (pkt_clk), 5 x 638-639 (core_clk), flushed on the final netlist |
| die, aspect | at most 38,500 um2, about 2.2 to 1 | 38,481.6 um2 (287.928 x 133.650 um), 2.15 |
| setup WNS func / capture (SS) | 0 | +32.7 ps (+10.8) |
| hold WNS (FF), func and capture / shift | 0; the block keeps 6 ps for a flat top (integration notes) | +8.1 / +8.1 ps (+10.1 / +6.7) |
| slew, capacitance, fanout | Liberty and 0.32 ns | no pin over |
| core_clk skew, insertion, every mode and corner | 80 ps, 350 ps | **missed: 101.6 ps, 355.1 ps** (77.2, 335.7), at SS, insertion in shift |
| pkt_clk skew, insertion, every mode and corner | 80 ps, 350 ps | 52.5 ps, 310.4 ps (48.9, 317.2), at SS |
| clock pin slew (TT) | 60 ps | 37.1 ps (44.7) |
| SLVT share | 32% | 7.1% (7.0%) |
| DRC, LVS | clean | pass, pass; the router ended with no violation after the repair and the fix-up |
| IR drop, power | 3% | pass (0.46%), 75.6 mW (75.4), estimates |
| requests, acknowledged requests per 1,000 core cycles | 990 | 1,000, 1,000 |
| egress beats per 1,000 pkt cycles | 990 | 1,000 |
| coverage, lines / branches | 90% / 90% | 99.9% / 99.6% |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20; the two survivors have proofs (`make formal`) |
| OCC pulses, four-state reset, scan flush | counts as specified, no X, every chain | pass on the final netlist, as do the cell count, SLVT share, floorplan checks, FIFO bypass, the spare check and both proofs |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 1,182 s (20 min) on commit 7a0bd9b, run beside the hand-off checks; 1,014 s on 519d505 |

## What is closed and what is open

Done in the release 1.3 candidate (`runs/release_1_3.rst`):

- The counter clear is part of the RTL (specification, Counter clear and RTL freeze), written as a term of each
  counter's synchronous reset. The folded RTL synthesizes to 85,944 cells and the floorplan starts at 52.9%, so no
  cell had to be recovered. The bench, the reference model and the counter proof carry the clear, and the release
  1.2 patches, ECO stages and ECO configuration have left the head.
- `equiv` proves the layout against a plain synthesis of `rtl/`, the flow's own; the spliced reference and its
  generator are gone.
- The four gaps of the clear's tests are closed (design review, after C6): a late core clear fails `+test=registers`,
  the packet counts taken as cleared are read before the clear instead of assumed after 24 cycles, `+test=reset_pkt`
  clears after a held packet reset once its queued packets are counted, and `+test=reset_both` sweeps both resets
  over a clear. Each new check failed on a copy of the RTL that the release 1.2 bench passes.
- Spare cells for a metal-only ECO (specification, Spare cells): 33 clusters from the data flow and the bands,
  845 cells and 85 um2, placed by `flow/spares.tcl` after the scan chains and before the clock tree, with every input
  tied, every output open and every spare flop a sink of its domain's tree. `make spare-check` holds the final
  layout to the plan, and `make spare-check-bad` shows it failing on three broken copies and accepting spares that
  `SPARES_USED` names as used by an ECO.
- Hold at FF comes from the base flow: the post-route repair takes hold to 10 ps with a 60 ps setup guard
  (`flow/eco_procs.tcl`), and the stage `shift-hold` (`flow/shift_hold.tcl`) swaps the shift mode's short input
  paths to regular threshold after the fix-up.
- The repeated code of the post-route scripts is in one file of procedures, `flow/eco_procs.tcl`, which
  `flow/eco.tcl` and `flow/eco_fixup.tcl` source.
- The design review holds the release 1.3 plan's findings S1 to S5 and the spare-cell review's R13-1 to R13-7, each
  with the test or run that covers it.

Closed in earlier releases: COUNTER_CLEAR as an ECO with its review C1 to C6 (1.2, `runs/release_1_2.rst`); the
starting utilization of 53% in the frozen outline (1.1, `runs/area_recovery.rst`); the two-stage post-route repair
(1.1, `runs/release_1_1.rst`).

Open:

- **The `core_clk` tree misses its limits**: 101.6 ps of skew against 80 and 355.1 ps of insertion against 350 at SS
  (`signoff/pending`, `clock_tree`). The routed tree read 100.0 ps before the post-route repair, against 59.6 ps
  estimated at global route; the latest sink is the bank 3 SRAM's clock pin at the east end and the earliest the
  register block's flops next to the root. Against release 1.2's tree, the descriptor words' gate buffer hangs behind
  the root buffer, and the branch that feeds the bank 2 and 3 SRAM clocks sits 9.5 um further north without its
  balancing load. This is the first attempt on the new base, and which input moved the tree builder is not
  established (`runs/release_1_3.rst`).
- Release 1.3 has no uninterrupted release run: its run stopped at the post-route repair (EST-0104 after a clock
  leaf swap), and the repair and then the fix-up's hold margin were changed before it went on in the same clone.
- The channels under the north pins (x 75 to 208 um) take no spare cluster, as the plan requires, so the 10,400
  cells there, mostly the context pipeline's and the atomic unit's, lie up to 66 um from a spare (95% within 48 um).
  A fix in the forwarding logic there pays the longer wire (design review, R13-2).
- A spare 20 um from a change's ideal place costs up to about 27 ps at SS on a 2-input gate, so a change on the
  register port's paths must take the register block's clusters (R13-5).
- A spare flop that a metal-only fix uses stays off the scan chains unless the fix re-stitches one.
- The candidate has 4,196 hold buffers against release 1.2's 3,500, and the trial already needed 371 more after the
  clock tree; the cause was not traced.
- The bench does not see a clear issued during a held packet reset, because the interface gives no order between the
  ingress opening and the repeated handshake, and the lower bounds of the packet counts in traffic still allow 24
  `pkt_clk` cycles for a packet to be counted (design review, after C6). C3 rests on `make formal-counter-carry`, not
  on the bench.
- The order of accesses around a packet reset is the software's to keep (interface; design review, C5).
- Why the incremental route of release 1.1's ECO stalled at 293 violations is not known (`runs/release_1_2.rst`); the
  base's post-route repair routes every data net again and does not depend on it.
- The descriptor FIFO's storage array, its word gates and its multiplexers (about 10% of the cells) are not covered by
  the scan patterns (specification, Test).
- The SRAM of the kit has no layout, so `rsp.gds` holds ten empty SRAM cells that the chip's DRC and LVS need replaced
  (integration notes, Estimates).
- `signoff/pending` holds the one row `clock_tree`; there is no `tool:` row.

There is one level, `rsp`, so no flat timing across levels is needed. The RTL has changed since the freeze for the
reasons listed in the specification (RTL freeze).

The hand-off views were built from the release 1.3 candidate's final layout in its run's clone (`make handoff`,
1,183 s, each mode and corner in an OpenROAD session of its own). `make handoff-readback` passed (336 s) and timed
`rsp.v` at SS, TT and FF to sign-off's worst slacks in every mode (setup +32.7 ps at SS, hold +8.1 ps at FF).
`make handoff-constraints` passed in all 3 modes at SS, TT and FF, with every port path's slack within 0.001 ps of
the project's constraints. The views of release 1.2 are those of its own commit; the integration notes say what changes for the chip's
top.

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3 (for the proofs), rumur (Debian package, for
`make model` only) and the sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS
signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two halves side by side: `signoff run --only lock,design,bench,coverage,mutants` with the FIFO bypass test and the two proofs, and the flow through global placement with its checks, detailed placement, scan chains and spare cells, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS from a clean `build/` (synthesis, floorplan, placement, scan, spare cells, clock tree, routing, fill, post-route repair, fix-up, shift-mode hold, final report, GDS), every check of `signoff run signoff/rsp.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The route, repair and fix-up stages stop while the router leaves any violation |
| `make formal` | the proofs: the packet counters' steps and clear from a free start, and the equivalence of the ingress shift term's mutant at the decoder's outputs |
| `make place place-timing` | synthesis, floorplan, placement, scan chains, spare cells and placed timing per mode at SS |
| `make spares` | the spare cells on the stitched placement; its report is `build/flow/checks/base/spares.txt` |
| `make eco` | the post-route repair on the filled layout; its report is `build/flow/checks/base/eco.txt` |
| `make eco-fixup` | the post-route fix-up on the repaired layout, routing only the nets that it changes; its report is `build/flow/checks/base/eco_fixup.txt` |
| `make shift-hold` | the shift mode's hold at FF by threshold swaps on the fixed-up layout; its report is `build/flow/checks/base/shift_hold.txt` |
| `make picture-final` | the final layout's picture, with the spare clusters drawn as black squares |
| `make handoff` | the hand-off views of the final layout in `build/handoff/`: GDS, abstract LEF, netlist, one SPEF a corner, a Liberty view and standalone constraints for each mode and corner (each written in an OpenROAD session of its own) and the pin order |
| `make handoff-readback` | the hand-off views read back as a new user would: a wrapper timed in every mode and corner, the netlist with its SPEF at SS, TT and FF, and the GDS against the LEF |
| `make handoff-constraints` | every port path of the routed block timed with the hand-off constraints and with the project's, in every mode at SS, TT and FF; fails on a difference above 0.01 ps |
| `make area-table` | the standard-cell area by module, from a synthesis of the same RTL that keeps the hierarchy |
| `make own-checks` | the project's own checks: cell count, the starting utilization at the floorplan, floorplan and pins of the final layout, skew and insertion per mode and corner, SLVT share, the spare cells and their check on broken copies, the router violation check on broken reports, OCC pulses, scan flush, four-state reset, FIFO bypass and the two proofs |
| `make route-check-bad` | the router violation check of the route, post-route repair and fix-up stages (`flow/route_check.tcl`), shown failing on a short, spacing markers, an unreadable marker and a missing report, and passing on a clean one |
| `make model` | the Murphi models of the replay rules and the core pipeline (outside CI, about seven minutes) |
| `make bench` | the bench alone under `signoff` |

Build outputs go to `build/`, which is never committed. CI runs `.ci/run`, which installs what it uses and runs
`make ci`.

## Documents

- `doc/spec.rst`: the specification with its clocking, pipeline rules, budgets, sizing, floorplan and spare cells.
- `doc/interface.rst`: ports, side-band bits, registers and packets, enough to verify from.
- `doc/design_review.rst`: the review tables, with the test or run that covers each finding.
- `doc/models.rst`: the Murphi models, what they cover and what they found.
- `doc/integration.rst`: what the chip's top level needs from the partition.
- `doc/pin_order.csv`: the south and north pin order for the neighbouring blocks (generated by `flow/pin_order.py`).
- `runs/`: the table of runs (`runs/runs.rst`) and records of the runs and fixes that decided something;
  `runs/release_1_3.rst` covers the folded RTL's synthesis, the spare-cell trial and the release 1.3 candidate's run,
  and `runs/settings_crossing.rst` the packet-domain settings, the one-domain reset mend, their clock tree trials and
  the release 1.3 run;
  `runs/rsp_final.png` is the release 1.3 layout and `runs/rsp_spares_trial.png` the trial's at global route, each
  with the spare clusters marked. `runs/rsp_eco.png` is the release 1.2 layout with its ECO's cells marked.
