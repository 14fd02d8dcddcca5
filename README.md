# Hartland-RSP responder partition

Hartland-RSP is the RoCEv2 responder of one 400GbE port of an RDMA load-tester chip. It answers up to 2,048
emulated queue pairs at line rate: requests arrive on a 512-bit AXI4-Stream bus on `pkt_clk`, a six-cycle pipeline on
`core_clk` reads and updates each queue pair's context in SRAM, and acknowledgements, read responses with generated
payload and atomic acknowledgements leave on a second 512-bit bus with their ICRC. The partition is one flat level,
`rsp` (top module `rsp_top`), in ASAP7 with OpenROAD-flow-scripts, with ten `fakeram_256x64` macros, closed at 800 MHz
in the modes func, shift and capture.

![Routed layout](runs/rsp_final.png)

## Targets and results

The figures come from the release run (`runs/release_run.rst`): `make signoff` in a fresh clone of commit 6459b64
with an empty `build/`, built to GDS, and then, in the same clone brought to commit e966946, the ECO, final report,
GDS, sign-off and own checks run again, while every earlier stage kept its database because its inputs were
unchanged. Commit e966946 lists the clock leaves that the ECO swaps, and commit 3bf62c0 orders the crossing list.
Later commits change only documents, the run record, CI and the hand-off. Figures that rest on the SRAM's typical-only model (its
timing at SS and FF, its 2.5 mW) are estimates.

| Target | Specification | Measured |
|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** rsp: 27 passed; N/A: lock (no locked folder in the clone), frozen, antenna, rebuilt, levels, faults, record |
| cells | planned 87,618 (trial synthesis), locked ceiling 100,000 | 94,415 synthesized, 94,971 routed |
| scan flops, pkt_clk / core_clk | 9,900 / 4,500 | 9,432 / 3,194, plus 2,512 plain storage flops |
| scan chains | 16, at most 900 flops | 11 x 857-858 (pkt_clk), 5 x 638-639 (core_clk), flushed |
| die, aspect | at most 38,500 um2, about 2.2 to 1 | 38,481.6 um2 (287.928 x 133.650 um), 2.15 |
| starting utilization | 53% | 55.0% (**open**; floorplan check of the CI run, same synthesis) |
| setup WNS func / capture / shift (SS) | 0 | +3.5 / +3.5 / +911.8 ps, TNS 0 |
| hold WNS func / capture / shift (FF) | 0 | +7.8 / +7.8 / +4.6 ps |
| hold buffers | no target | 2,655 (tree 2,519, global route 119, ECO 17; first run 15,188) |
| slew, capacitance, fanout | Liberty and 0.32 ns | no pin over; every port buffered |
| clock pin slew (TT) | 60 ps | 53.5 ps |
| core_clk skew, insertion, every mode and corner | 80 ps, 350 ps | 27.2 ps skew, 283.0 ps insertion (both at SS, shift mode) |
| pkt_clk skew, insertion, every mode and corner | 80 ps, 350 ps | 23.3 ps skew, 291.4 ps insertion (both at SS, shift mode) |
| SLVT share | 32% | 7.3% |
| DRC, LVS, router violations | clean | pass, pass, 0 |
| IR drop, power | 3% | 0.46%, 81.0 mW (estimates) |
| requests per 1,000 core cycles | 990 | 1,000 |
| acknowledged requests per 1,000 core cycles | 990 | 1,000 (727 before the descriptor FIFO change) |
| egress beats per 1,000 pkt cycles | 990 | 1,000 |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.2% |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 |
| OCC pulses, four-state reset, scan flush, FIFO bypass | counts as specified, no X, every chain | pass on the final netlist |
| routing layers | M1 to M7 | signals M2 to M7, supply M1 to M7 |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | 1,331 s (22 min) on commit 9305280, with a flow run using 8 of the 15 cores beside it |

## What is closed and what is open

`make signoff` ends **SIGNOFF PASS** for rsp, and every project script passes: clock skew and insertion in every
mode and corner, SLVT share, the final floorplan and pin order, the OCC pulse count in every mode and both domains,
the scan flush through all 16 chains, the four-state reset run and the FIFO bypass test. The hand-off views were
built with `make handoff` from the same clone and read back with `make handoff-readback`, which passed.

Release 1.0 is the commit tagged `v1.0`. `signoff run signoff/rsp.toml --release` on the release build ended
`SIGNOFF PASS rsp: 28 passed` (lock, frozen, antenna, rebuilt, levels and faults not applicable), so the partition is
signed off. One of the customer's targets, the starting utilization, stays open and is listed below. Its notes say
that paths through the SRAM are estimates and that 128 of the 46,885 compare points of the RTL comparison rest on
20,000 random cycles rather than a proof.

Open, in `signoff/pending`:

- `starting_utilization` (own key): 55.0% at the floorplan against 53% (1.5 points allowed). The outline is frozen
  at the RTL-freeze die (`die_area_um2` at most 38,500, the pin order given to the neighbouring blocks), and the
  descriptor FIFO's 16 entries (review finding S5) added 2,512 storage flops after it was sized. A larger die would
  break the locked outline. The floorplan check reports it as open.

Other open items: the descriptor FIFO's storage array and its multiplexers (about 8% of the cells) are not covered by
the scan patterns (specification, Test); two mutants survive (bit 23 of RX_PACKETS, which no short test reaches, and
an equivalent term in the ingress shift); the SRAM of the kit has no layout, so `rsp.gds` holds ten empty SRAM cells
that the chip's DRC and LVS need replaced (integration notes, Estimates). There is one level, `rsp`, so no flat
timing across levels is needed.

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
| `make handoff-readback` | the hand-off views read back as a new user would: a wrapper timed in every mode and corner, the netlist with its SPEF, and the GDS against the LEF |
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
