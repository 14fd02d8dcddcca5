# Hartland-RSP responder partition

Hartland-RSP is the RoCEv2 responder of one 400GbE port of an RDMA load-tester chip. It answers up to 2,048
emulated queue pairs at line rate: requests arrive on a 512-bit AXI4-Stream bus on `pkt_clk`, a six-cycle pipeline on
`core_clk` reads and updates each queue pair's context in SRAM, and acknowledgements, read responses with generated
payload and atomic acknowledgements leave on a second 512-bit bus with their ICRC. The partition is one flat level,
`rsp` (top module `rsp_top`), in ASAP7 with OpenROAD-flow-scripts, with ten `fakeram_256x64` macros, closed at 800 MHz
in the modes func, shift and capture.

![Routed layout of release 1.3](runs/rsp_final.png)

The picture is release 1.3's layout (the run of dfecdc7, `make picture-final`), with each of its 32 spare-cell
clusters drawn as a black square of 4 um (the pin rows on the south and north edges are drawn black too).

## Releases

| Release | Commit | Verdict | Run that gave its figures |
|---|---|---|---|
| 1.0 | 51d9747 | SIGNOFF PASS (`--release`, 28 passed) | a clean build of 6459b64, then the ECO, final report, GDS and sign-off again at e966946 (`runs/release_run.rst`) |
| 1.1 | 652ef99 | SIGNOFF PASS (28 passed, lock included; `--release`, 29 passed) | a fresh clone of 4857710, then the fix-up and later stages again in the same clone at 652ef99 (`runs/release_1_1.rst`) |
| 1.1, rebuilt | d92b654 | SIGNOFF PASS (29 passed, lock and record included); every own check passed | one uninterrupted `make signoff` in a fresh clone of d92b654 (`runs/release_1_2.rst`) |
| 1.2 | 2e0cc59 | SIGNOFF PASS rsp (28 passed) and SIGNOFF PASS rsp-counter_clear (29 passed), lock included in both; every own check passed | one uninterrupted `make signoff SIGNOFF_ARGS=--record` in a fresh clone of 2e0cc59 (`runs/release_1_2.rst`) |
| 1.3 candidate | 4b6531a | not signed off: SIGNOFF PASS rsp, but the own clock tree check fails on `core_clk` (101.6 ps, 355.1 ps) | a fresh clone of e187ea2 through the filled layout, resumed twice in the same clone (`runs/release_1_3.rst`) |
| 1.3, first run | a1d5a96 | not signed off: stopped in the fix-up | a fresh clone of a1d5a96 (`runs/settings_crossing.rst`) |
| 1.3 | dfecdc7 | SIGNOFF PASS rsp (28 passed, lock included); own checks: the clock tree check fails on `core_clk` (103.6 ps, 357.3 ps) and the spare check on broken copies failed on a stale expected line (mended at ac1b0b4, which passes on this layout); every other own check passed | `make signoff SIGNOFF_ARGS=--record` in a fresh clone of 3e32f87 with an empty `build/`, moved forward to dfecdc7 before the stages that its later commits change, at the Makefile's 12 threads (`runs/settings_crossing.rst`) |
| 1.3, rebuilt | edccf81 | SIGNOFF PASS rsp (29 passed, lock and record included); own checks: the clock tree check fails on `core_clk` (103.6 ps, 357.3 ps); every other own check passed | `make signoff` in a fresh clone of c01d4fa with an empty `build/`, stopped in the post-route repair and started again in the same clone at edccf81, at the Makefile's 12 threads (`runs/settings_crossing.rst`) |

Release 1.3 (dfecdc7) is signed off by `signoff` and is the release to integrate, with two targets open: the `core_clk` tree (103.6 ps of skew against 80, 357.3 ps of insertion against 350) and hold at FF, +2.8 ps against the 6 ps that the block keeps for a flat top. It holds the counter clear in the RTL, spare cells for a metal-only fix, and the mends of the packet-domain settings, the one-domain resets and the router violations (`runs/settings_crossing.rst`). Commits after dfecdc7 change the test of the spare check on broken copies (ac1b0b4), a comment in the fix-up, the documents, the run record and `runs/signoff.csv`, which holds only `rsp`'s figures (release 1.2's `rsp-counter_clear` design is built and signed off only at 2e0cc59). Every other stage script and setting is as in dfecdc7, whose fix-up copies a layout with no violation unchanged. `make signoff` at the head builds release 1.3's layout again: a run started in a fresh clone of c01d4fa with an empty `build/`, stopped in the post-route repair and started again in the same clone at edccf81 (the commits between change only documents), gave the release run's figures at every stage; its fix-up copied the layout (hold +1.1 ps by its reading), and sign-off gave SIGNOFF PASS rsp with 29 passed, the lock and the record included, so its figures equal those in `runs/signoff.csv`. Its own checks failed only on the `core_clk` clock tree (103.6 ps, 357.3 ps, a listed miss), so `make signoff` exits with status 2 (`runs/settings_crossing.rst`, Clean checkout of c01d4fa and edccf81).

Release 1.2 stays buildable from its own commit: `git checkout 2e0cc59 && make signoff` builds the release 1.1 base
and the counter clear ECO on it, with the ECO's patches, scripts and `signoff/rsp_eco.toml` as they were. None of
them is at the head any more.

## Targets and results

The figures are those of release 1.3, the run of dfecdc7, by sign-off and the own checks (the rebuild at edccf81 gave the same), with the release 1.3
candidate's (4b6531a) in brackets. Figures that rest on the SRAM's typical-only model (its timing at SS and FF, its
2.5 mW) are estimates.

| Target | Specification | Measured |
|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** rsp, 28 passed (SIGNOFF PASS, 28 passed) |
| starting utilization | 53% | 53.0% at the floorplan, 85,675 cells synthesized (52.9%) |
| cells | planned 87,618 (trial synthesis), locked ceiling 100,000 | 90,163 placed, 2.9% over the plan (89,902) |
| scan chains | 16, at most 900 flops | 12 x 824-825 on `pkt_clk` and 4 x 710 on `core_clk` (11 x 857-858 and 5 x 638-639) |
| die, aspect | at most 38,500 um2; about 2.2 to 1, long edge south | 38,481.6 um2 (287.928 x 133.650 um), 2.15 to 1, long edge south, by the own floorplan check of the final layout (the same) |
| setup WNS func / capture (SS) | 0 | +1.7 ps (+32.7 ps) |
| hold (FF) | 0; 6 ps kept for a flat top | **+2.8 ps** in every mode, under the 6 ps (+8.1 ps) |
| core_clk skew, insertion | 80 ps, 350 ps | **103.6 ps, 357.3 ps** at SS, insertion in shift, missed (101.6, 355.1) |
| pkt_clk skew, insertion | 80 ps, 350 ps | 50.5 ps, 321.2 ps at SS (52.5, 310.4) |
| DRC, LVS | clean | DRC: 0 violations by sign-off, whose deck ran on 82 of the die's 406 windows (0). LVS: passed by sign-off, 7 of 7; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins with no device extracted, and the SRAMs were taken as their LEF pins (passed) |
| SLVT share | at most 32% of cells | 10.9%, 9,793 of 90,163 cells, by the own check of the final layout (7.1%) |
| final utilization | | 55.0%, 13,034.0 um2 of standard cells (54.8%) |
| power | | 75.4 mW, an estimate; IR drop 0.46% |
| requests, acknowledged requests per 1,000 `core_clk` cycles | 990 each | 1,000 and 1,000, bench figures recorded by sign-off (`runs/signoff.csv`) (1,000, 1,000) |
| egress beats per 1,000 `pkt_clk` cycles | 990 | 1,000, recorded by sign-off (1,000) |
| OCC pulses, scan flush, four-state reset | pulses as specified at a flop in each domain in each mode; every chain; no control output unknown after reset | passed on the final netlist by the own checks: 20 PLL and 0 `scan_clk` pulses in func, 16 `scan_clk` pulses in shift, 2 PLL pulses in capture in the enabled domain alone and none with both or no enable; all 16 chains flushed; with both resets held for 32 cycles of each clock from the start, every control output known after 7.3 ns and none unknown in the 50 cycles of each clock after the release (passed) |
| coverage, lines / branches | 90% / 90% | 99.6% / 99.1% by the bench alone (sign-off of the release) |
| mutants caught, all / control | 85% / 70% | 93.3% / 90.0% by the bench alone (sign-off of the release); survivors below |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | passed in about 1,700 s on 9204ea1 with the machine to itself, in 2,027 s on c01d4fa, at the lowest priority beside a release run, and in 1,621 s on 3e5782b, the commit that recorded release 1.3; earlier in 1,964 s on ef0a210 and 1,435 s on a1d5a96, each at low priority beside a release run |

## What is closed and what is open

Done in release 1.3 (`runs/settings_crossing.rst`):

- The per-port settings cross safely and every frame is built from one set. PARTITION_KEY, PEER_QP_BASE, SEED and
  TEMPLATE are held in the packet domain (`rtl/rsp_pkt_settings.sv`), read and written through the register
  handshake of the packet counters, and applied between frames of the packet builder. A core reset alone leaves
  them; both resets together return them to their reset values. Each READ carries the MTU that counted its PSNs and
  is segmented at it. The `static` crossing exemption and its SDC reason are gone, and sign-off's crossing check
  passed without them on the placed database of the working build, 16 of 16 (interface, Registers; specification,
  Packet-domain settings).
- A reset of one domain alone can no longer let the other side take a stale FIFO entry: a held read side follows the
  write pointer, a write side waits until it has seen the other side's hold end, and the pointers are zeroed only
  while both resets are held. The interface states that either clock may stop and run again, and what a reset that
  does not last 32 cycles of the other clock leaves (interface, Clocks and resets).
- The route, post-route repair and fix-up stages fail while the router leaves any violation (`flow/route_check.tcl`,
  `make route-check-bad`).
- The bench has new phases in four of its twelve runs for each fault; each failed on the release 1.3 candidate's RTL
  and passes on this one, and every frame's ICRC is now checked against its own bytes.
- A reviewer who had no part in the mend worked cases through its first version (design review, P1 to P7); the
  stale-entry case that it still had and its area were fixed before layout.
- The settings words are clocked through gates of their own, which took the starting utilization from 53.1% to 52.8%
  (53.0% with the head's later FIFO change, with no margin left), and
  the word gate stage removes the tree builder's dummy branches, which took about 27 ps off every `pkt_clk`
  register's insertion delay.
- The post-route repair gives SRAM buffers whose tap net runs far from its driver a branch buffer of their own
  (`flow/clock_leaves.tcl`, `flow/eco.tcl`), which brought the bank 2 and 3 SRAMs from 311.9 to 329.0 ps to 288.3 to
  293.6 ps of clock arrival at SS, within the flops' range.
- The interface's eleven open or false statements on the ingress counters, the ACK rule, register operations,
  read-back, read-only registers, the side band, a core reset and stopped clocks are corrected, and the integration
  notes take the clock arrivals from the views' constraint files instead of release 1.0's table.

Closed in earlier releases: the counter clear in the RTL and spare cells (1.3 candidate, `runs/release_1_3.rst`);
COUNTER_CLEAR as an ECO with its review C1 to C6 (1.2, `runs/release_1_2.rst`); the starting utilization of 53% in
the frozen outline (1.1, `runs/area_recovery.rst`); the two-stage post-route repair (1.1, `runs/release_1_1.rst`).

Open:

- **The `core_clk` tree** misses its skew limit in release 1.3: 103.6 ps against 80 at SS, with 357.3 ps of
  insertion (`signoff/pending`, `clock_tree`). Three attempts have missed it. The latest and earliest sinks are now two
  flops of the descriptor FIFO's word 12, whose gate drives its 16 leaf buffers from one buffer over a net of 62 by
  31 um, where the far leaves' inputs see 265 ps of slew. Without that word, the rest of `core_clk` spread over
  66.5 ps after the SRAM branch (`runs/settings_crossing.rst`). Branching such long clock nets in the post-route
  repair, as the SRAM taps now are, is the next step; it has not been tried.
- **Hold at FF** is +2.8 ps in every mode by sign-off, under the 6 ps that the block keeps for a flat top
  (`signoff/pending`, `hold_margin`). The post-route repair leaves +1.1 ps by the flow's reading with no violation,
  and the fix-up copies a layout with no violation unchanged. A fix-up that also repaired hold under its 8 ps margin
  added 7 hold buffers in the release run, but the incremental route of their nets went from 416 to 365 violations in
  two iterations and was stopped, so the flow does not make that repair (`runs/settings_crossing.rst`). Raising the
  margin needs a route that converges after such a repair; why this one does not is not known.
- `make reset-xcheck` passes on release 1.3's final netlist, which holds the FIFO write pointer change of 225dabf.
- The RTL of release 1.3 starts at 53.0% against the 53% target, with no margin: the flat synthesis moved by 47.7 um2 for a
  change of a few gates, so any later RTL change needs `make floorplan-start` before its release run.
- Two mutants survive (`make ci-bench`, bench alone 93.3% of all and 90.0% of control mutants on e6b741a). One cuts
  the packet hold's synchronizer in the core domain to one stage, which moves the core side's crossing reset one
  `core_clk` cycle earlier. At its start that changes only which requests the core takes before the reset, which the
  interface leaves free, and at its end the packet side has already stopped discarding, so no input that the
  interface allows shows it; the second stage is there for metastability, which a zero-delay simulation does not
  model. The other is the ingress shift term of earlier releases, which `make formal` covers. The mutant of the
  handshake's select and data loaded in every cycle is now caught by `reset_core`.
- The handshake hazard of design review P3 needs wire skew, which no bench run has; it rests on reasoning and the
  crossing check, and the bench checks only the loads around it. The sweep that stops `pkt_clk` during a setting
  write catches the pending request only at stop points 4 to 7, because the bench's phase between the clocks is
  fixed. Two checks of the PARTITION_KEY switch point rest on readings of the interface: that the key changes once,
  in packet order, and the bound on old-key packets, which is skipped while `rx_tready` is low.
- A counter clear issued while the packet reset is held is issued by the bench but cannot be judged at the ports,
  since the reset already leaves the counters at zero. The lower bounds of the packet counts in traffic still allow
  24 `pkt_clk` cycles for a packet to be counted, and C3 rests on `make formal-counter-carry` (design review, after
  C6).
- Release 1.3's hand-off views have not been written or read back (`make handoff handoff-readback
  handoff-constraints`, about 45 minutes); those of release 1.2 (2e0cc59) and of the 1.3 candidate are the only ones
  built and read back.
- The channels under the north pins (x 75 to 208 um) take no spare cluster, and the bank 3 channel now holds too little
  logic to take one, so cells in the macro row's channels lie up to 58 um from a spare (design review, R13-2). A spare
  20 um from a change's ideal place costs up to about 27 ps at SS (R13-5). A spare flop that a metal-only fix uses
  stays off the scan chains unless the fix re-stitches one.
- The order of accesses around a packet reset is the software's to keep (interface; design review, C5).
- The descriptor FIFO's storage array (2,560 flops), its word gates and its multiplexers are not covered by the scan
  patterns (specification, Test).
- The SRAM of the kit has no layout, so `rsp.gds` holds ten empty SRAM cells that the chip's DRC and LVS need replaced
  (integration notes, Estimates).
- Why the incremental route of release 1.1's ECO stalled at 293 violations is not known; the base's post-route repair
  routes every data net again, and every route stage now fails while any violation remains.
- `signoff/pending` holds the rows `clock_tree` and `hold_margin`; there is no `tool:` row.

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3 (for the proofs), rumur (Debian package, for
`make model` only) and the sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS
signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two halves side by side: `signoff run --only lock,design,bench,coverage,mutants` with the FIFO bypass test and the two proofs, and the flow through global placement with its checks, detailed placement, scan chains and spare cells, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS from a clean `build/` (synthesis, floorplan, placement, scan, spare cells, clock tree, routing, fill, post-route repair, fix-up, shift-mode hold, final report, GDS), every check of `signoff run signoff/rsp.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The route, repair and fix-up stages stop while the router leaves any violation. If sign-off or any own check fails, its recipe ends with status 1 and `make` exits with status 2, so at the head it does so on the `core_clk` tree check (`signoff/pending`) |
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
  `runs/rsp_final.png` is the release 1.3 layout (dfecdc7) and `runs/rsp_spares_trial.png` the trial's at global route, each
  with the spare clusters marked. `runs/rsp_eco.png` is the release 1.2 layout with its ECO's cells marked.
