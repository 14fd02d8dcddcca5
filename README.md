# Hartland-RSP responder partition

Hartland-RSP is the RoCEv2 responder of one 400GbE port of an RDMA load-tester chip. It answers up to 2,048
emulated queue pairs at line rate: requests arrive on a 512-bit AXI4-Stream bus on `pkt_clk`, a six-cycle pipeline on
`core_clk` reads and updates each queue pair's context in SRAM, and acknowledgements, read responses with generated
payload and atomic acknowledgements leave on a second 512-bit bus with their ICRC. The partition is one flat level,
`rsp` (top module `rsp_top`), in ASAP7 with OpenROAD-flow-scripts, with ten `fakeram_256x64` macros, closed at 800 MHz
in the modes func, shift and capture.

![Routed layout](runs/rsp_final.png)

## Releases

| Release | Commit | Verdict | Run that gave its figures |
|---|---|---|---|
| 1.0 | 51d9747 | SIGNOFF PASS (`--release`, 28 passed) | a clean build of 6459b64, then the ECO, final report, GDS and sign-off again at e966946 (`runs/release_run.rst`) |
| 1.1 | 652ef99 | SIGNOFF PASS (28 passed, lock included; `--release`, 29 passed) | `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in a fresh clone of 4857710 with an empty `build/` and the locked limits beside it (SIGNOFF FAIL on one net's slew and one hold pin), then again in the same clone at 652ef99, which adds the post-route fix-up: every stage up to the ECO kept its database, and the fix-up, final report, GDS, sign-off and own checks ran (`runs/release_1_1.rst`) |
| 1.1, rebuilt | d92b654 | SIGNOFF PASS (29 passed, lock and record included); every own check passed | a plain `make signoff` in a fresh clone of d92b654, which pins the thread count to 12 and changes nothing else, with an empty `build/` and the locked limits beside it: 167 minutes, one uninterrupted run, every figure equal to release 1.1's (`runs/release_1_2.rst`) |

Release 1.1 is the newest signed-off release, and the plain `make signoff` of d92b654 rebuilt it exactly. Release 1.2,
the register COUNTER_CLEAR as an ECO on that layout, is not released yet: its scripts, patches and configuration are
in this commit, and a trial of the ECO on the rebuilt database ran to sign-off (below), but the one uninterrupted
`make signoff` of a fresh clone that gives a release its figures has not been run for it, and the hand-off views have
not been rebuilt from the ECO layout. Commits after a release's commit change only documents and the run record.

## Targets and results

The figures are those of release 1.1, from the run named above and equal in the rebuild at d92b654, with release
1.0's in brackets where they moved. Figures that rest on the SRAM's typical-only model (its timing at SS and FF, its
2.5 mW) are estimates. The figures of the ECO's trial are in the next section.

| Target | Specification | Measured |
|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** rsp: 28 passed (lock included); N/A: frozen, antenna, rebuilt, levels, faults, record |
| starting utilization | 53% | **52.9%** (55.0%); 54.4% in the final layout (56.1%) |
| cells | planned 87,618 (trial synthesis), locked ceiling 100,000 | 86,043 synthesized, 88,367 routed (94,415 and 94,971) |
| standard-cell area | no target | 11,505.6 um2 synthesized, 12,807 um2 routed (12,293.9 and 13,454) |
| scan flops, pkt_clk / core_clk | 9,900 / 4,500 | 9,432 / 3,194, plus 2,512 plain storage flops |
| scan chains | 16, at most 900 flops | 11 x 857-858 (pkt_clk), 5 x 638-639 (core_clk), flushed |
| die, aspect | at most 38,500 um2, about 2.2 to 1 | 38,481.6 um2 (287.928 x 133.650 um), 2.15 |
| setup WNS func / capture (SS) | 0 | +10.8 ps (+3.5) |
| hold WNS (FF) | 0 | +2.9 ps (+4.6) |
| hold buffers | no target | 3,488 (tree 3,229, global route 245, ECO 11, fix-up 3) (2,655) |
| slew, capacitance, fanout | Liberty and 0.32 ns | no pin over |
| core_clk skew, insertion, every mode and corner | 80 ps, 350 ps | 77.0 ps, 335.6 ps (27.2, 283.0), both at SS |
| pkt_clk skew, insertion, every mode and corner | 80 ps, 350 ps | 49.0 ps, 317.2 ps (23.3, 291.4), both at SS |
| clock pin slew (TT) | 60 ps | 44.7 ps |
| SLVT share | 32% | 7.0% |
| DRC, LVS | clean | pass, pass (sign-off's deck on 82 of 406 windows); the ECO's and the fix-up's routes ended with no router violation |
| IR drop, power | 3% | pass, 75.4 mW (81.0) (estimates) |
| requests, acknowledged requests per 1,000 core cycles | 990 | 1,000, 1,000 |
| egress beats per 1,000 pkt cycles | 990 | 1,000 |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.2% |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20; the two survivors have proofs (`make formal`) |
| OCC pulses, four-state reset, scan flush, FIFO bypass | counts as specified, no X, every chain | pass on the final netlist, as do the cell count, SLVT share, floorplan checks and the clock tree check in every mode and corner |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 891 s (15 min) on commit e354b72, with the patched bench, the two proofs and the counter proof of the patched module; CI does not run the layout ECOs |

## What is closed and what is open

Closed in release 1.1: the starting utilization (52.9% against 53%, `runs/area_recovery.rst`). Every storage word of
the two crossing FIFOs is clocked through its own gate, so its flops need no hold multiplexer, and the descriptor
FIFO sits in a region of the middle band between its writer and its readers (specification, Floorplan). The function,
the pin order, the outline and the macros are those of 1.0, and the locked testbench passes unchanged with the same
figures. `signoff/pending` is empty.

The post-route repair is now two stages (`runs/release_1_1.rst`):

- `flow/eco.tcl` gives the nets that its repairs change an estimated wire (before, they were timed with none, which
  put four hold buffers on an SRAM address path and missed setup by 30.6 ps), keeps 60 ps of estimated setup slack in
  hold repair, and routes every data net again from the global routing guides, with the clock nets' wires kept. An
  incremental route of its 60 changed nets left 293 violations that further rounds did not clear; why was not found.
- `flow/eco_fixup.tcl` repairs what that route leaves (in this run one 113-pin net at 342 ps of slew and one SRAM
  write-data pin at -3.1 ps of hold) and routes only its changed nets (12 here, which routed clean).

The hand-off views were rebuilt from the 1.1 layout in the release run's clone. `make handoff-readback` passed and
timed `rsp.v` at SS, TT and FF (setup +10.8 ps at SS, hold +2.9 ps at FF, as sign-off), and `make
handoff-constraints` passed in every mode at SS, TT and FF, with every port path's slack within 0.001 ps of the
project's constraints (`runs/release_1_1.rst`, integration notes).

### Release 1.2 in progress: the counter clear ECO

COUNTER_CLEAR (0x2F0) is specified in the interface, planned in the specification (Counter clear) and reviewed
(design review, C1 to C6). The frozen design is untouched: `eco/rtl.patch` and `eco/tb.patch` are applied to a copy,
`eco/counter_clear.tcl` edits the base's final database by query (gates only, no flop, the counters' reset trees
split by what each net feeds), routes the touched nets with every other wire kept, and the release's fix-up and the
flow's final report and GDS follow as the variant `counter_clear`. `signoff/rsp_eco.toml` holds the same locked limits,
a `[frozen]` table on the release 1.1 database (placement, pins, pin order, outline, clock trees) and goals on the
cells added and nets rerouted. Its equivalence reference is the base synthesis with the registers of the two changed
modules taken from the synthesis of the patched RTL (`eco/reference.py`), because a fresh flat synthesis restructures
the unchanged ICRC and the check leaves its XOR trees undecided (`runs/release_1_2.rst`).

The ECO ran as a trial on the database of the 1.1 rebuild, with its stages called one by one in the project's build
(`runs/release_1_2.rst`), using the scripts and patches of commit 1805f48 (the ECO script of this commit differs only
in a procedure for its locked legalization, and the counter proof in reading the patched package). With hold repaired to 10 ps, it added 46 cells (34 for the clear, 12 hold buffers), moved,
removed and resized none, and rerouted 194 nets by sign-off's count; the incremental route converged to no violation
(512, 106, 84, 3, 3, 0). Sign-off passed every check but `record`, which had no row for the new configuration yet:

| Figure (sign-off's, SRAM paths are estimates) | release 1.1 | ECO trial, 10 ps |
|---|---|---|
| setup WNS at SS | +10.8 ps | +10.8 ps |
| hold WNS at FF: func and capture / shift | +2.9 / +2.9 ps | +9.4 / +4.7 ps |
| cells, area, final utilization | 88,367, 12,807 um2, 54.38% | 88,413, 12,812 um2, 54.39% |
| `core_clk` skew, insertion (own check, SS) | 77.0, 335.6 ps | 77.2, 335.7 ps |
| `pkt_clk` skew, insertion (own check, SS) | 49.0, 317.2 ps | 48.9, 317.2 ps |
| coverage, lines / branches; mutants | 99.84 / 99.25%; 29/30, 19/20 | 99.92 / 99.62%; 29/30, 19/20 |
| power | 75.41 mW | 75.41 mW |

The starting utilization stays 52.9%, since the floorplan is the base's. Hold at FF misses the 6 ps asked for in
shift mode: the worst path is an input into the ingress edge register, which the ECO's repair, on the functional
constraints, sees 5 to 7 ps better. A second trial at 13 ps added 539 buffers and rerouted 1,295 nets for +4.4 ps in
shift, so the ECO keeps 10 ps; a repair that reads the shift constraints is the next attempt. The goals of the ECO's
configuration (at most 60 cells added and 250 nets rerouted) come from the first trial.

Closed since release 1.1, in this commit: `signoff/rsp.toml` is an input of the scan and clock tree stages, whose
chain-end check reads its crossings; the two surviving mutants have proofs (`make formal`): the packet counters' carry
from a free start state, seen to fail with bit 23 of the packet count stuck at 0, and the ingress shift term's
mutant, proved equivalent at the decoder's outputs from reset (it is not equivalent at `rsp_rx_align`'s own ports),
seen to fail on a mutant that is not.

Open: the uninterrupted `make signoff` of a fresh clone of the release 1.2 commit, which gives the release its
figures, and the hand-off views of the ECO layout with their read-back; the equivalence reference is spliced, as said
above, and not a plain synthesis of the patched RTL (the `rtl` check compares the layout with the patched RTL
itself); the bench's gaps for the clear (design review, after C6); the order of accesses around a packet reset is the
software's to keep (C5); the `core_clk` skew (77.2 ps in the ECO trial) and insertion (335.7 ps) lie close to their
limits, because the descriptor words sit behind their gates; `flow/eco_fixup.tcl` repeats about 45 lines of
`flow/eco.tcl` (repair listing, locked legalization, wire removal), and `eco/counter_clear.tcl` repeats their corner
reading, wire estimate, refill and extraction, since the base scripts are frozen; the descriptor
FIFO's storage array, its word gates and its multiplexers (about 10% of the cells) are not covered by the scan
patterns (specification, Test); the SRAM of the kit has no layout, so `rsp.gds` holds ten empty SRAM cells that the
chip's DRC and LVS need replaced (integration notes, Estimates). There is one level, `rsp`, so no flat timing across
levels is needed.

The RTL has changed since the freeze for the reasons listed in the specification (RTL freeze).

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
  `runs/release_1_2.rst` covers the rebuild of release 1.1 and the ECO's trials, and `runs/rsp_eco_trial.png` shows
  the second trial's layout with the cells that the ECO added marked.
- `eco/`: release 1.2's RTL and bench patches, the script that applies them to a copy, the ECO script, the shift mode's
  hold stage, the generator of the equivalence reference and the marker of the ECO's cells in the layout picture.
