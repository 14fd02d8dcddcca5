# Hartland-RSP responder partition

Hartland-RSP is the RoCEv2 responder of one 400GbE port of an RDMA load-tester chip. It answers up to 2,048
emulated queue pairs at line rate: requests arrive on a 512-bit AXI4-Stream bus on `pkt_clk`, a six-cycle pipeline on
`core_clk` reads and updates each queue pair's context in SRAM, and acknowledgements, read responses with generated
payload and atomic acknowledgements leave on a second 512-bit bus with their ICRC. The partition is one flat level,
`rsp` (top module `rsp_top`), in ASAP7 with OpenROAD-flow-scripts, with ten `fakeram_256x64` macros, closed at 800 MHz
in the modes func, shift and capture.

![Routed layout of release 1.2](runs/rsp_eco.png)

The picture is the release 1.2 layout (`make eco-picture`), with the 46 cells that its ECO added drawn as black squares
of 4 um (the pin rows on the south and north edges are drawn black too).

## Releases

| Release | Commit | Verdict | Run that gave its figures |
|---|---|---|---|
| 1.0 | 51d9747 | SIGNOFF PASS (`--release`, 28 passed) | a clean build of 6459b64, then the ECO, final report, GDS and sign-off again at e966946 (`runs/release_run.rst`) |
| 1.1 | 652ef99 | SIGNOFF PASS (28 passed, lock included; `--release`, 29 passed) | `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in a fresh clone of 4857710 with an empty `build/` and the locked limits beside it (SIGNOFF FAIL on one net's slew and one hold pin), then again in the same clone at 652ef99, which adds the post-route fix-up: every stage up to the ECO kept its database, and the fix-up, final report, GDS, sign-off and own checks ran (`runs/release_1_1.rst`) |
| 1.1, rebuilt | d92b654 | SIGNOFF PASS (29 passed, lock and record included); every own check passed | a plain `make signoff` in a fresh clone of d92b654, which pins the thread count to 12 and changes nothing else, with an empty `build/` and the locked limits beside it: 167 minutes, one uninterrupted run, every figure equal to release 1.1's (`runs/release_1_2.rst`) |
| 1.2 | 2e0cc59 | SIGNOFF PASS rsp (28 passed) and SIGNOFF PASS rsp-counter_clear (29 passed), lock included in both; every own check passed | `make signoff SIGNOFF_ARGS=--record` in a fresh clone of 2e0cc59 with an empty `build/` and the locked limits beside it: 243 minutes, one uninterrupted run at the Makefile's 12 threads, base flow, ECO, both sign-off configurations and the own checks (`runs/release_1_2.rst`) |

Release 1.2 is the newest release: the register COUNTER_CLEAR (0x2F0) as an ECO on the release 1.1 layout, whose base
the same run rebuilt with every figure equal to release 1.1's. Its hand-off views were built from the ECO layout in
the release run's clone (below). Commits after 2e0cc59 change only documents, the run record and the layout picture.

## Targets and results

The figures are those of release 1.2's ECO layout, from the run named above, with release 1.1's in brackets where
they moved. Figures that rest on the SRAM's typical-only model (its timing at SS and FF, its 2.5 mW) are estimates.

| Target | Specification | Measured |
|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** rsp-counter_clear: 29 passed (lock included); N/A: antenna, rebuilt, levels, faults, record (a `--record` run writes it). The base layout: **SIGNOFF PASS** rsp, 28 passed |
| starting utilization | 53% | **52.9%** (the base's floorplan); 54.4% in the final layout (54.38% to 54.39%) |
| cells | planned 87,618 (trial synthesis), locked ceiling 100,000 | 86,043 synthesized (86,537 for the patched RTL), 88,413 routed (88,367) |
| standard-cell area | no target | 12,812 um2 routed (12,807) |
| ECO size | goals: at most 60 cells added, 250 nets rerouted | 46 cells added, 194 nets rerouted; none moved or removed, 6 resized (threshold swaps) |
| scan flops, pkt_clk / core_clk | 9,900 / 4,500 | 9,432 / 3,194, plus 2,512 plain storage flops |
| scan chains | 16, at most 900 flops | 11 x 857-858 (pkt_clk), 5 x 638-639 (core_clk), flushed on the ECO netlist |
| die, aspect | at most 38,500 um2, about 2.2 to 1 | 38,481.6 um2 (287.928 x 133.650 um), 2.15 |
| setup WNS func / capture (SS) | 0 | +10.8 ps |
| hold WNS (FF), func and capture / shift | 0; the block keeps 6 ps for a flat top (integration notes) | +10.1 / +6.7 ps (+2.9 / +2.9) |
| slew, capacitance, fanout | Liberty and 0.32 ns | no pin over |
| core_clk skew, insertion, every mode and corner | 80 ps, 350 ps | 77.2 ps, 335.7 ps (77.0, 335.6), both at SS in shift |
| pkt_clk skew, insertion, every mode and corner | 80 ps, 350 ps | 48.9 ps, 317.2 ps (49.0, 317.2), both at SS in shift |
| clock pin slew (TT) | 60 ps | 44.7 ps |
| SLVT share | 32% | 7.0% |
| DRC, LVS | clean | pass, pass (sign-off's deck on 82 of 406 windows); the ECO's route ended with no router violation |
| IR drop, power | 3% | pass, 75.4 mW (estimates) |
| requests, acknowledged requests per 1,000 core cycles | 990 | 1,000, 1,000 |
| egress beats per 1,000 pkt cycles | 990 | 1,000 |
| coverage, lines / branches (patched bench) | 90% / 90% | 99.9% / 99.6% (99.8 / 99.2) |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20; the two survivors have proofs (`make formal`) |
| OCC pulses, four-state reset, scan flush | counts as specified, no X, every chain | pass on the ECO netlist, as do the cell count, SLVT share, final floorplan check and the clock tree check in every mode and corner |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 952 s (16 min) on commit 2e0cc59, with the patched bench, the two proofs and the counter proof of the patched module; CI does not run the layout ECOs |

## What is closed and what is open

Closed in release 1.2 (`runs/release_1_2.rst`):

- COUNTER_CLEAR, specified in the interface (register table, clear timing, case table, the order of accesses around
  a packet reset), planned in the specification (Counter clear), reviewed before the patch was written (design review,
  C1 to C6) and given to the reference model. The frozen design is untouched: `eco/rtl.patch` and `eco/tb.patch` are
  applied to a copy, and `eco/counter_clear.tcl` edits the release 1.1 final database by query (gates only, no flop,
  the counters' reset trees split by what each net feeds), routes only the touched nets with every other wire kept,
  and repairs hold to 10 ps. The release's fix-up and `eco/shift_hold.tcl` follow, then the flow's final report and
  GDS as the variant `counter_clear`. `signoff/rsp_eco.toml` holds the same locked limits, a `[frozen]` table on the
  release 1.1 database (placement, pins, pin order, outline, clock trees, each with its reason) and the goals on cells
  added and nets rerouted, derived from the first trial.
- The release figures come from one uninterrupted `make signoff` of the release commit at the Makefile's thread
  count (review finding 1).
- `signoff/rsp.toml` is an input of the scan and clock tree stages, whose chain-end check reads its crossings (finding 2).
- Hold at FF is at least 6 ps in every mode (finding 3): +10.1 ps in func and capture, +6.7 ps in shift. The ECO's
  repair times the functional constraints; in shift the port budgets count from the mean `scan_clk` arrival, so the
  input paths into `u_rx_align/edge_data` read 5 to 7 ps lower. After two repair margins (10 ps: +4.7; 13 ps: 539
  more buffers for +4.4), the stage `eco-shift-hold` times the shift constraints at FF as sign-off does and swaps the
  low-threshold input buffer of each path below 7 ps for its regular-threshold twin: 6 swaps in the release run, no
  cell added or moved, no net rerouted.
- The two surviving mutants have proofs (`make formal`, finding 4): the packet counters' carry from a free start
  state, seen to fail with bit 23 of the packet count stuck at 0, and the ingress shift term's mutant, proved
  equivalent at the decoder's outputs from reset (it is not equivalent at `rsp_rx_align`'s own ports), seen to fail
  on a mutant that is not.
- `signoff/pending` is empty.

Closed in release 1.1: the starting utilization (52.9% against 53%, `runs/area_recovery.rst`), with gated storage
words in both crossing FIFOs and the descriptor FIFO in a region of the middle band (specification, Floorplan). The
post-route repair of the base is two stages (`runs/release_1_1.rst`): `flow/eco.tcl` routes every data net again from
the global routing guides, with the clock nets' wires kept, and `flow/eco_fixup.tcl` repairs what that route leaves.

Open:

- The equivalence reference of the ECO is spliced (`eco/reference.py`: the base synthesis with the registers of the two
  changed modules taken from the synthesis of the patched RTL), not a plain synthesis of the patched RTL, because a
  fresh flat synthesis restructures the unchanged ICRC and `equiv` leaves its XOR trees undecided. The `rtl` check
  compares the layout with the patched RTL itself.
- The bench's gaps for the clear (design review, after C6): a late core clear is not seen, one test rests on a
  24-cycle assumption, a packet clear after a held reset is not seen, and the run with both resets has no clear.
- The order of accesses around a packet reset is the software's to keep (interface; design review, C5).
- The `core_clk` skew (77.2 ps against 80) and insertion (335.7 ps against 350) lie close to their limits, because the
  descriptor words sit behind their gates.
- Shift hold keeps +6.7 ps: two input paths (`rx_tdata[444]` and `[441]`) stay between 6.7 and 7 ps with no further
  low-threshold buffer on them, so a flat top that reads hold inside the block more than 6.7 ps worse would need hold
  buffers on its side.
- Why the incremental route of release 1.1's ECO stalled at 293 violations is not known (`runs/release_1_2.rst` says
  what its log shows); the release 1.2 ECO's incremental route converged.
- Repeated code: `flow/eco_fixup.tcl` repeats about 45 lines of `flow/eco.tcl` (repair listing, locked legalization,
  wire removal), and `eco/counter_clear.tcl` repeats their corner reading, wire estimate, refill and extraction, since
  the base scripts are frozen.
- The descriptor FIFO's storage array, its word gates and its multiplexers (about 10% of the cells) are not covered by
  the scan patterns (specification, Test).
- The SRAM of the kit has no layout, so `rsp.gds` holds ten empty SRAM cells that the chip's DRC and LVS need replaced
  (integration notes, Estimates).

There is one level, `rsp`, so no flat timing across levels is needed. The RTL has changed since the freeze for the
reasons listed in the specification (RTL freeze).

The hand-off views were built from the release 1.2 layout in the release run's clone (`make handoff`, 921 s, each
mode and corner in an OpenROAD session of its own). `make handoff-readback` passed (373 s) and timed `rsp.v` at SS,
TT and FF: setup +10.8 ps at SS and hold +10.1 ps at FF in func and capture, as sign-off; +7.0 ps in shift at FF,
where sign-off reads +6.7 ps (integration notes, Reading the views). `make handoff-constraints` passed in all 3 modes at SS, TT and FF (1,100 s), with every port path's
slack within 0.001 ps of the project's constraints.

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, `patch` (for the ECO's patched sources), rumur (Debian package, for `make model` only) and the sign-off
command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two halves side by side: `signoff run --only lock,design,bench,coverage,mutants` with the FIFO bypass test, the two proofs, and the patched bench on the patched RTL with the counter proof of the patched module, and the flow through global placement with its checks, detailed placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS from a clean `build/` (synthesis, floorplan, placement, scan, clock tree, routing, fill, ECO, fix-up, final report, GDS), every check of `signoff run signoff/rsp.toml` and the project's own checks on that base layout, then the counter clear ECO on it (`make signoff-eco`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-eco` | the release 1.2 ECO on the base layout: the patched RTL and bench (`make eco-source`), their synthesis and the equivalence reference (`make eco-reference`), `eco/counter_clear.tcl` (`make eco-clear`), the release's fix-up, the shift mode's hold by threshold swaps (`eco/shift_hold.tcl`, `make eco-shift-hold`), final report and GDS of the variant `counter_clear`, then `signoff run signoff/rsp_eco.toml` and the own checks of the ECO layout |
| `make eco-bench` | the patched bench on the patched RTL under `signoff` |
| `make eco-picture` | the ECO layout's picture, with the cells that the ECO added drawn as black squares |
| `make formal` | the proofs for the two mutants that the bench cannot catch: the packet counters' carry from a free start, and the equivalence of the ingress shift term's mutant at the decoder's outputs |
| `make place place-timing` | synthesis, floorplan, placement, scan chains and placed timing per mode at SS |
| `make eco` | the post-route ECO on the filled layout; its report is `build/flow/checks/base/eco.txt` |
| `make eco-fixup` | the post-route fix-up on the ECO's layout, routing only the nets that it changes; its report is `build/flow/checks/base/eco_fixup.txt` |
| `make handoff` | the hand-off views of the ECO layout in `build/handoff/`: GDS, abstract LEF, netlist, one SPEF a corner, a Liberty view and standalone constraints for each mode and corner (each written in an OpenROAD session of its own) and the pin order |
| `make handoff-readback` | the hand-off views read back as a new user would: a wrapper timed in every mode and corner, the netlist with its SPEF at SS, TT and FF, and the GDS against the LEF |
| `make handoff-constraints` | every port path of the routed block timed with the hand-off constraints and with the project's, in every mode at SS, TT and FF; fails on a difference above 0.01 ps |
| `make area-table` | the standard-cell area by module, from a synthesis of the same RTL that keeps the hierarchy |
| `make own-checks` | the project's own checks: cell count, the starting utilization at the floorplan, floorplan and pins of the final layout, skew and insertion per mode and corner, SLVT share, OCC pulses, scan flush, four-state reset, FIFO bypass and the two proofs (`make eco-own-checks` runs those that apply to the ECO layout) |
| `make model` | the Murphi models of the replay rules and the core pipeline (outside CI, about seven minutes) |
| `make bench` | the bench alone under `signoff` |

Build outputs go to `build/`, which is never committed. CI runs `.ci/run`, which installs what it uses and runs
`make ci`.

## Documents

- `doc/spec.rst`: the specification with its clocking, pipeline rules, budgets, sizing and floorplan.
- `doc/interface.rst`: ports, side-band bits, registers and packets, enough to verify from.
- `doc/design_review.rst`: the review tables, with the test or run that covers each finding.
- `doc/models.rst`: the Murphi models, what they cover and what they found.
- `doc/integration.rst`: what the chip's top level needs from the partition.
- `doc/pin_order.csv`: the south and north pin order for the neighbouring blocks (generated by `flow/pin_order.py`).
- `runs/`: the table of runs (`runs/runs.rst`) and records of the runs and fixes that decided something;
  `runs/release_1_2.rst` covers the rebuild of release 1.1, the ECO's trials and the release 1.2 run;
  `runs/rsp_eco.png` is the release 1.2 layout and `runs/rsp_eco_trial.png` the second trial's, each with the cells
  that the ECO added marked.
- `eco/`: release 1.2's RTL and bench patches, the script that applies them to a copy, the ECO script, the shift mode's
  hold stage, the generator of the equivalence reference and the marker of the ECO's cells in the layout picture.
