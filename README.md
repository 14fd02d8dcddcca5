# Hartland-RSP responder partition

Hartland-RSP is the RoCEv2 responder of one 400GbE port of an RDMA load-tester chip. It answers up to 2,048
emulated queue pairs at line rate: requests arrive on a 512-bit AXI4-Stream bus on `pkt_clk`, a six-cycle pipeline on
`core_clk` reads and updates each queue pair's context in SRAM, and acknowledgements, read responses with generated
payload and atomic acknowledgements leave on a second 512-bit bus with their ICRC. The partition is one flat level,
`rsp` (top module `rsp_top`), in ASAP7 with OpenROAD-flow-scripts, with ten `fakeram_256x64` macros, closed at 800 MHz
in the modes func, shift and capture.

![Placed layout](runs/rsp_placed.png)

## Targets and results

Flow figures come from the first full run of `make signoff` on the tree of the commit that adds
`runs/first_full_run.rst` (RTL unchanged since commit f01a67a); synthesis and placement figures from the runs in `runs/place_4_engines.rst`. Figures
that rest on the SRAM's typical-only model (its timing at SS and FF, its 2.5 mW) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells | about 50,000 (estimate), locked ceiling 100,000 | 87,618 synthesized, 100,799 routed | synthesis; first full run |
| scan flops, pkt_clk / core_clk | 9,900 / 4,500 | 9,397 / 4,454 | synthesis, 4 engines |
| scan chains | 16, at most 900 flops | 11 x 854-855 (pkt_clk), 5 x 890-891 (core_clk), flushed | first full run |
| utilization, aspect | 53%, about 2.2 to 1 | 53.0%, 2.15 (287.9 x 133.7 um) | placement, 4 engines |
| placed WNS func / capture / shift (SS) | -62 ps or better | +38.8 / +38.8 / +971.5 ps | placement, 4 engines |
| routed WNS func / capture / shift (SS, flow's extraction) | 0 | +3.0 / +3.0 / +541.7 ps, TNS 0 | first full run |
| routed hold WNS (FF) | 0 | +12.2 ps | first full run |
| detailed-route DRC | 0 | 0 | first full run |
| core_clk skew, insertion (func, SS) | 80 ps, 350 ps | 43.6 ps, 272.8 ps | first full run |
| pkt_clk skew, insertion (func, SS) | 80 ps, 350 ps | 23.7 ps, 287.1 ps | first full run |
| SLVT share | 32% | 5.9% | first full run |
| requests per 1,000 core cycles | 990 | 999 | bench, workload |
| egress beats per 1,000 pkt cycles | 990 | 1,000 | bench, workload |
| same-bank requests per 1,000 cycles | about 500 (two-cycle rule) | 500 | bench, workload |
| coverage, lines / branches | 90% / 90% | 99.7% / 99.1% | signoff coverage |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 with the test-mode bench (28 / 18 without it) | signoff mutants |
| OCC pulses, four-state reset | counts as specified, no X | pass, pass (final netlist) | `make occ-pulses`, `make reset-xcheck` |
| routing layers | M1 to M7 | signals M2 to M7, supply M1 to M7 | first full run |

## What is closed and what is open

The design is **not signed off**. The first full run of `make signoff` (rebuilt to GDS, every check of `signoff run
signoff/rsp.toml` in three modes and three corners, and the project's own scripts) ended SIGNOFF FAIL. Since then the
crossings and structure checks have been given their `[[crossing]]` and `[[allow]]` entries and pass in a run of
their own (`--only structure,crossings`); the other failures stand in `signoff/pending`.

Closed in that run: lock, design, bench (12 runs), coverage, mutants, gatesim (synthesized and final netlists),
size, equiv, placement, macros, grid, routing (0 router violations), power, ir, drc, lvs, corners, parasitics, slack
(setup and hold in func, shift and capture at SS, TT and FF), clocks, sdc, constrained, exceptions and goals
(`bench_requests_per_kcycle` 999, `bench_egress_beats_per_kcycle` 1,000). antenna has nothing to judge (ASAP7 has no
antenna rules). The project's own scripts pass: skew and insertion (worst 43.6 ps and 299.8 ps, shift at SS), SLVT
share, floorplan and pin order, chain lengths, the scan flush, the OCC pulse count and the four-state reset run.

Open, in `signoff/pending`:

- `rtl`: synthesis merged and renamed 95 registers, so the comparison of the final netlist with the RTL leaves 61
  outputs and 1,416 registers differing or unproved. The bench passes on both netlists and `equiv` passes, so the
  difference is not yet explained. Next: keep register names in synthesis and rerun.
- `electrical`: two pins of the core OCC's capture counter have 0.3248 ns of slew at SS against 0.32 ns. Next: an
  ECO stage that upsizes the driver.
- `record`: no run has been recorded in `runs/signoff.csv` yet.
- `cell_count` (own key): 100,799 cells in the final layout, 14,424 of them hold buffers, against the estimate of
  50,000.

Other open items: the cell count is 75% over the specification's estimate of 50,000 (see the specification, Sizing);
when every request produces a response, descriptor credit limits the core to about 730 requests per 1,000 cycles (727, measured on the pipeline and its FIFO alone)
(the 990 goal is met by the specified workload, which coalesces acknowledgements); two surviving mutants (bit 23 of
RX_PACKETS, which no short test reaches, and an equivalent term in the ingress shift). There is one level, `rsp`, so
no flat timing across levels is needed.

The RTL is frozen (see the specification, RTL freeze).

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model` only) and the sign-off
command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, detailed placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make synth size place place-timing` | synthesis, outline from the synthesized area, floorplan, placement, placed timing per mode at SS |
| `make model` | the Murphi models of the replay rules and the core pipeline (outside CI, about seven minutes) |
| `make bench` | the bench alone under `signoff` |

Build outputs go to `build/`, which is never committed. CI runs `.ci/run`, which installs what it uses and runs
`make ci`.

## Documents

- `doc/spec.rst`: the specification with its clocking, pipeline rules, budgets, sizing and floorplan.
- `doc/interface.rst`: ports, side-band bits, registers and packets, enough to verify from.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the Murphi models, what they cover and what they found.
- `doc/pin_order.csv`: the south and north pin order for the neighbouring blocks (generated by `flow/pin_order.py`).
- `runs/`: records of the runs that decided something.
