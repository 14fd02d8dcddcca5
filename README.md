# Hartland-RSP responder partition

Hartland-RSP is the RoCEv2 responder of one 400GbE port of an RDMA load-tester chip. It answers up to 2,048
emulated queue pairs at line rate: requests arrive on a 512-bit AXI4-Stream bus on `pkt_clk`, a six-cycle pipeline on
`core_clk` reads and updates each queue pair's context in SRAM, and acknowledgements, read responses with generated
payload and atomic acknowledgements leave on a second 512-bit bus with their ICRC. The partition is one flat level,
`rsp` (top module `rsp_top`), in ASAP7 with OpenROAD-flow-scripts, with ten `fakeram_256x64` macros, closed at 800 MHz
in the modes func, shift and capture.

![Routed layout](runs/rsp_final.png)

## Targets and results

Flow and sign-off figures come from the second full run of `make signoff` (`runs/closure_run.rst`): the layout was
built from commit 77ff78c, and the sign-off checks ran with the bench and configuration of commit 715d598, which add
a reads case and list the chain-end crossings by pattern. Commit fb343ff, between them, also keeps FSM encodings in
synthesis; that change is not in the layout, and no full run has been made from the last commit. Figures that rest on the SRAM's typical-only model (its timing at
SS and FF, its 2.5 mW) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells | planned 87,618 (trial synthesis), locked ceiling 100,000 | 94,533 synthesized, 95,404 routed | second full run |
| scan flops, pkt_clk / core_clk | 9,900 / 4,500 | 9,432 / 3,210, plus 2,512 plain storage flops | second full run |
| scan chains | 16, at most 900 flops | 11 x 857-858 (pkt_clk), 5 x 642 (core_clk), flushed | second full run |
| die, aspect | at most 38,500 um2, about 2.2 to 1 | 38,481.6 um2 (287.928 x 133.650 um), 2.15 | second full run |
| starting utilization | 53% | 55.2% (**open**) | floorplan of the second full run |
| setup WNS func / capture / shift (SS) | 0 | +5.2 / +5.2 / +910.5 ps, TNS 0 | sign-off, second full run |
| hold WNS (FF) | 0 | -7.5 ps, 2 endpoints (**open**) | sign-off, second full run |
| hold buffers | no target | 3,210 (first run 15,188) | second full run |
| slew at SS | 0.32 ns | 57 pins over, worst 0.3451 ns (**open**) | sign-off, second full run |
| clock pin slew (TT) | 60 ps | 190.6 ps on 47 core_clk pins (**open**) | sign-off, second full run |
| core_clk skew, insertion (SS) | 80 ps, 350 ps | 97.7 ps, 379.1 ps (**open**) | `make own-checks`, second full run |
| pkt_clk skew, insertion (SS) | 80 ps, 350 ps | 27.5 ps, 286.7 ps | `make own-checks`, second full run |
| SLVT share | 32% | 5.4% | second full run |
| DRC, LVS, router violations | clean | pass, pass, 0 | sign-off, second full run |
| IR drop, power | 3% | 0.57%, 79.7 mW (estimates) | sign-off, second full run |
| requests per 1,000 core cycles | 990 | 1,000 | bench, workload |
| acknowledged requests per 1,000 core cycles | 990 | 1,000 (727 before the descriptor FIFO change) | bench, workload |
| egress beats per 1,000 pkt cycles | 990 | 1,000 | bench, workload |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.2% | sign-off, second full run |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 | sign-off, second full run |
| OCC pulses, four-state reset, scan flush | counts as specified, no X, every chain | pass, pass, pass (final netlist) | own checks, second full run |
| routing layers | M1 to M7 | signals M2 to M7, supply M1 to M7 | second full run |

## What is closed and what is open

The design is **not signed off**. The second full run of `make signoff` (rebuilt to GDS with the ECO stage, every
check of `signoff run signoff/rsp.toml` in three modes and three corners, and the project's own scripts) ended
SIGNOFF FAIL with rtl, slack, clocks, electrical and record failing.

Closed in that run: lock, design, bench (12 runs), coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals
(`bench_requests_per_kcycle`, `bench_egress_beats_per_kcycle` and `bench_acked_requests_per_kcycle` 1,000,
`die_area_um2` 38,482). antenna has nothing to judge (ASAP7 has no antenna rules). The project's own checks pass for
pkt_clk skew and insertion, the SLVT share, the final floorplan and pins, the OCC pulse count, the four-state reset
run, the scan flush and the FIFO bypass test. The `record` failure was only a stale pending row; the run wrote
`runs/signoff.csv`.

Open, in `signoff/pending`:

- `rtl`: 24 next states of `u_ctx_pipe.descriptor_psn5` differ, because Yosys recoded `psn_source4` as one-hot
  and its unused code has no counterpart (`runs/rtl_comparison.rst`). Commit fb343ff keeps every encoding, and the
  check passes on its synthesized netlist; it has not been through a full run.
- `slack`: hold -7.5 ps at FF on two SRAM data pins; routing moved them by more than the 12 ps margin and one ECO
  round did not fix them.
- `electrical`: 57 pins over 0.32 ns at SS after one ECO round (230 before it); three `scan_in` ports meet a flop
  with no buffer, because the chain reorder connects the first flop to the port net.
- `clocks` and the own check `clock_tree`: core_clk leaves near the macro row reach 190 to 200 ps of slew, so skew
  is 97.7 ps and insertion 379.1 ps at SS (88.5 and 84.4 ps of skew at TT and FF, which the script judges only at
  SS). The first run had 43.6 ps and 272.8 ps; the cause is not yet found.
- `starting_utilization` (own key): 55.2% against 53%, because the outline is frozen and the descriptor FIFO added
  2,512 flops after it was sized.

Other open items: the descriptor FIFO's storage array and its multiplexers (about 8% of the cells) are not covered by
the scan patterns (specification, Test); two mutants survive (bit 23 of RX_PACKETS, which no short test reaches, and
an equivalent term in the ingress shift); `make handoff` has not been run; the ECO stage makes one round only. There
is one level, `rsp`, so no flat timing across levels is needed.

The RTL has changed since the freeze for the reasons listed in the specification (RTL freeze).

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model` only) and the sign-off
command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two halves side by side: `signoff run --only lock,design,bench,coverage,mutants` with the FIFO bypass test, and the flow through global placement with its checks, detailed placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS from a clean `build/` (synthesis, floorplan, placement, scan, clock tree, routing, fill, ECO, final report, GDS), then every check of `signoff run signoff/rsp.toml` and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make place place-timing` | synthesis, floorplan, placement, scan chains and placed timing per mode at SS |
| `make eco` | the post-route ECO on the filled layout; its report is `build/flow/checks/base/eco.txt` |
| `make handoff` | the hand-off views of the routed partition: GDS, abstract LEF, netlist, one Liberty and SPEF per corner (each written in an OpenROAD session of its own), the mode SDCs and the pin order, in `build/handoff/` |
| `make own-checks` | the project's own checks on the final layout: cell count, floorplan and pins, skew and insertion per mode and corner, SLVT share, OCC pulses, scan flush, four-state reset, FIFO bypass |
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
- `runs/`: the table of runs (`runs/runs.rst`) and records of the runs and fixes that decided something.
