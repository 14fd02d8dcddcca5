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
| 1.1 | 81a68d9 | not yet judged | `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in a fresh clone of 88f8b86 with an empty `build/` and the locked limits beside it, through fill; its ECO stopped on a pin without an access point, and the ECO, final report, GDS and sign-off run again in the same clone at 81a68d9, whose changes after 88f8b86 are the ECO's retry and documents (`runs/release_1_1.rst`) |

Commits after a release's commit change only documents and the run record.

## Targets and results

The figures are those of release 1.1, from the run named above. Figures that rest on the SRAM's typical-only model
(its timing at SS and FF, its 2.5 mW) are estimates.

| Target | Specification | Measured |
|---|---|---|
| starting utilization | 53% | 52.9% (55.0% in release 1.0) |
| cells | planned 87,618 (trial synthesis), locked ceiling 100,000 | 86,043 synthesized (94,415 in release 1.0) |
| standard-cell area at synthesis | no target | 11,505.6 um2 (12,293.9 in release 1.0) |
| die, aspect | at most 38,500 um2, about 2.2 to 1 | 38,481.6 um2 (287.928 x 133.650 um), 2.15 |
| global route | no overflow | overflow 0; setup +14.4 ps, hold +36.3 ps (func, SS, estimates) |
| requests, acknowledged requests per 1,000 core cycles | 990 | 1,000, 1,000 |
| egress beats per 1,000 pkt cycles | 990 | 1,000 |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.2% |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 771 s (13 min) on commit 17f4e79, with the release run beside it |

The rest of the table follows from the release run, which was still running when this commit was written.

## What is closed and what is open

Release 1.0 (51d9747) stays the signed-off release until release 1.1's run ends. Release 1.1 brings the starting
utilization to 52.9% (specification, Floorplan; `runs/area_recovery.rst`), with the function, the pin order and the
outline of 1.0.

Other open items: the descriptor FIFO's storage array, its word gates and its multiplexers (about 10% of the cells) are
not covered by the scan patterns (specification, Test); two mutants survive (bit 23 of RX_PACKETS, which no short test
reaches, and an equivalent term in the ingress shift); the SRAM of the kit has no layout, so `rsp.gds` holds ten empty
SRAM cells that the chip's DRC and LVS need replaced (integration notes, Estimates). There is one level, `rsp`, so no
flat timing across levels is needed.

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
| `make handoff` | the hand-off views of the routed partition in `build/handoff/`: GDS, abstract LEF, netlist, one SPEF a corner, a Liberty view and standalone constraints for each mode and corner (each written in an OpenROAD session of its own) and the pin order |
| `make handoff-readback` | the hand-off views read back as a new user would: a wrapper timed in every mode and corner, the netlist with its SPEF at SS, TT and FF, and the GDS against the LEF |
| `make handoff-constraints` | every port path of the routed block timed with the hand-off constraints and with the project's, in every mode at SS, TT and FF; fails on a difference above 0.01 ps |
| `make area-table` | the standard-cell area by module, from a synthesis of the same RTL that keeps the hierarchy |
| `make own-checks` | the project's own checks: cell count, the starting utilization at the floorplan, floorplan and pins of the final layout, skew and insertion per mode and corner, SLVT share, OCC pulses, scan flush, four-state reset, FIFO bypass |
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
