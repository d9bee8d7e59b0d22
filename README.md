# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 132,195 cells around ten SRAM macros.

![Routed layout of run r1](runs/layout.png)

The picture shows the routing layers of the routed GDS of run `r1`: the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Targets and results

Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. Run `r1` is the layout built from synthesis with the RTL of `3e3e77a` and the flow of `e3e3afa` to `9cd413c` (`runs/run_r1.rst`); its clock nets were renamed by `runs/r1/rename_clock_nets.tcl` before sign-off, which the flow does itself from `e41e507`. Its whole sign-off ran at commit `90b77b8` and its figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | corrected estimate 131,000 at `TAPS` = 2, ceiling 262,000 | 132,195 cells | `3e3e77a`, run `r1`, `signoff` size | met |
| Setup and hold, both modes, slow and fast corners | closed after routing, extracted parasitics | func setup +0.085 ns, hold +0.006 ns at `ff_n40C_1v95`; shift setup +13.8 ns, hold +0.006 ns | `90b77b8`, `signoff` on run `r1` | closed |
| Throughput | one block per 790 core cycles at three iterations | every pass p to p+3 interval exactly 790 cycles while backlogged | `90b77b8`, `signoff` bench on run `r1` | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302, block period 800 cycles | `90b77b8`, `signoff` figures and `make elastic-figures` on run `r1` | closed |
| Port budgets (lanes, LLR and a priori, register port) | input and output delays of the specification | every port path met in both modes at every corner; worst port-register skew 0.127 ns on `clk_core` | `90b77b8`, `signoff` slack and clocks on run `r1` | met |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns | mean 3.628 ns, skew 0.657 ns at `ss_100C_1v60`; 1.445 ns and 0.284 ns at `ff_n40C_1v95` | `90b77b8`, `make clock-report` on run `r1` | open: 0.13 ns over the window, 0.057 ns over the skew |
| Clock-pin slew | 150 ps (sign-off, `tt_025C_1v80`) | 86 ps, no pin over | `90b77b8`, `signoff` clocks on run `r1` | met |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 1.98 ns, skew at most 0.086 ns | `90b77b8`, `make clock-report` on run `r1` | met |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | worst 1.93 ns at `ss_100C_1v60` | `90b77b8`, `make gray-skew` on run `r1` | met |
| Outline | 1.6:1, from 46% utilization; die at most 7,879,000 um2 from RTL freeze | die 3,541.08 x 2,224.96 um (7,878,761 um2), 46.02% at the floorplan | `88f6c25`, run `r1`, `make check-floorplan` (92 of 92) | met |
| Routing, DRC, LVS | met1 to met5, grid on met4 and met5 | 0 router markers, 0 antenna violations; DRC, LVS, routing and antenna checks pass | `90b77b8`, `signoff` on run `r1` | met |
| Electrical | slew 1.0 ns, capacitance and fanout limits | 38 pins over 1.0 ns of slew (worst 1.123 ns, diodes added after the last repair); capacitance met | `90b77b8`, `signoff` electrical on run `r1` | open |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power, fed at the met5 strap ends | VDD 0.460%, VSS 0.450% (estimate) | `90b77b8`, `signoff` ir on run `r1` | met |
| Four-state reset | no control output unknown after reset | 5,000 core cycles without an unknown control output | `90b77b8`, `make reset-xcheck` | met |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | 8,223 flops on 16 chains, 12 lockups; the 0011 pattern shifts through every chain of `6_final.v` | `90b77b8`, `make scan-shift` on run `r1` | met |

## Status

The design is not signed off. The whole sign-off of run `r1` gave SIGNOFF FAIL. Every check except `electrical` and `rtl` passed in substance, the other failures being pending rows of run grid1 that no longer covered a miss, which were removed. What is open, each in `signoff/pending` with its figure:

- `electrical`: 38 pins over the 1.0 ns slew limit, from antenna diodes that the detailed router added after the last repair. The post-route ECO stage (`make eco`, part of `make flow`) repairs them, but on a copy of run `r1` it stopped in its detailed routing with `DRT-1231`, so no ECO database has been signed off.
- `clock-report`: `clk_core` mean insertion 3.628 ns against 3.2 to 3.5 ns, and 0.657 ns of skew against 0.6 ns. Three trees were built: the builder's tree with leaf balancing (4.06 ns, run grid1), the placed trunk on the base placement (3.63 ns placed), and the trunk with split regions on run `r1` (3.628 ns routed). The window is missed after these three attempts.
- `handoff`: `make handoff` builds every view from run `r1`, but its read-back counts 118 drivers partly annotated by the SPEF, while OpenROAD and OpenSTA sessions that read the same netlist and SPEF alone find none. The cause is not found.
- `rtl`: the register-matched comparison of the layout netlist with the RTL reports 1,559 of 8,229 registers and 4 SRAM inputs as different, with 63 RTL registers and 23 netlist registers left without a partner (merged or renamed by synthesis). It gave the same figures when run alone (`build/signoff-r1-rtl`). `equiv` and `gatesim` (the bench on the layout netlist) pass on the same netlist. The cause is not found yet.

Release 1.0 has not been made, because sign-off does not pass.

RTL freeze was declared at `cb636c1`. The RTL changed after it for three reasons that the reports gave: the block assembler counts the losses that were silent (`78e3dee`, the bench's assembler run), and registers were added on the ring-writer reports (`72c1b63`) and ahead of the ring read address (`3e3e77a`) for the two worst setup paths of run grid1. The die outline stays at the figure of RTL freeze.

## Hand-off views

`make handoff` builds into `build/handoff/` from the final routed database of `FLOW_VARIANT`: the GDS with the SRAM layouts merged, an abstract LEF, Liberty models at `ss_100C_1v60`, `tt_025C_1v80` and `ff_n40C_1v95` (each from a session with one corner), the plain and power-aware netlists, SPEF for each corner, the SDC of each mode with the clock latencies, and the west pin order. It then reads every view back. The committed west pin order is `doc/generated/pinite_teq_west_pins.csv`. `doc/integration.rst` is the guide for chip integration.

## Documents

The documents are in `doc/` (start at `doc/index.rst`). The behaviour, numbers, floorplan and clocking are in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the testbench and its runs in `doc/verification.rst`, the design review in `doc/design_review.rst`, the project's own checks in `doc/own_checks.rst` and the notes for chip integration in `doc/integration.rst`. Runs are recorded in `runs/`, with one table in `runs/runs.csv`.

## Tools

- `signoff`, the installed command that gives the project's sign-off verdict
- OpenROAD-flow-scripts, in `$FLOW_HOME`
- Yosys with the built-in `read_slang` front end
- Verilator 5.046
- Icarus Verilog 13
- KLayout, with its Python module in `$PYTHON_EXE`
- Python 3

The PDK is sky130A in `$PDK_ROOT`, with the `sky130_fd_sc_hd` cells and the `sky130_sram_2kbyte_1rw1r_32x512_8` and `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

## Running

CI runs `make ci`, which `.ci/run` calls. It runs the lock, design, bench, coverage and mutant checks beside the flow through global placement, then the early sign-off checks and the floorplan and scan check on the placed database. On a fresh clone it took 17 min 55 s (`runs/ci_time.rst`).

```
make ci
```

`make signoff` builds every stage from synthesis to GDS (`make flow`, the ECO included), then runs the sign-off, the own checks on the final database and `make handoff`, and fails at the end if any failed. It takes about four hours at 8 threads and runs outside CI.
