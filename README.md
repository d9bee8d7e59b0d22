# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 132,195 cells around ten SRAM macros.

![Routed layout of run r2](runs/layout.png)

The picture shows the routing layers of the routed GDS of run `r2`: the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Targets and results

Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. Run `r2` (`runs/run_r2.rst`) is the netlist of RTL `3e3e77a` laid out with the flow of `78a2f1a`, up to detailed routing and the finish stage; the post-route ECO stage that `make flow` runs next was not run on it. Its whole sign-off ran on the files of commit `d28e6a4`, with `signoff/pending` already holding the electrical row of run `r2` and no rtl row, and with `--record` (`build/signoff-r2`, figures in `runs/signoff.csv`), and the own checks and `make handoff` ran on its final database at the same commit.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | corrected estimate 131,000 at `TAPS` = 2, ceiling 262,000 | 132,185 (127,892 logic); 153,865 placed cells | `d28e6a4`, `signoff` size on run `r2` | met |
| Setup and hold, both modes, slow and fast corners | closed after routing, extracted parasitics | func setup +0.305 ns at `ss_100C_1v60`, hold +0.013 ns at `ff_n40C_1v95`; shift setup +11.34 ns, hold +0.013 ns | `d28e6a4`, `signoff` slack on run `r2` | closed |
| Throughput | one block per 790 core cycles at three iterations | every pass p to p+3 interval exactly 790 cycles while backlogged | `d28e6a4`, `signoff` bench on run `r2` | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302, block period 800 cycles | `d28e6a4`, `make elastic-figures` | closed |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns | mean 3.499 ns, skew 0.597 ns at `ss_100C_1v60`; 1.377 ns and 0.264 ns at `ff_n40C_1v95` | `d28e6a4`, `make clock-report` on run `r2` | met, with no margin |
| Clock-pin slew | 150 ps (sign-off, `tt_025C_1v80`) | 83 ps, no pin over | `d28e6a4`, `signoff` clocks on run `r2` | met |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 1.971 ns, skew at most 0.057 ns | `d28e6a4`, `make clock-report` on run `r2` | met |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | worst 1.964 ns at `ss_100C_1v60`, 0.617 ns at `ff_n40C_1v95` | `d28e6a4`, `make gray-skew` on run `r2` | met |
| Outline | 1.6:1, from 46% utilization; die at most 7,879,000 um2 from RTL freeze | die 3,541.08 x 2,224.96 um (7,878,761 um2), 46.02% at the floorplan | `88f6c25`, `make check-floorplan` (92 of 92) | met |
| Routing, DRC, LVS | met1 to met5, grid on met4 and met5 | 0 router markers, 0 antenna violations; DRC (236 rules), LVS, routing and antenna checks pass | `d28e6a4`, `signoff` on run `r2` | met |
| Equivalence with the RTL | the layout netlist matches the RTL register by register | `rtl` passes (7 of 7 items), `equiv` passes | `d28e6a4`, `signoff` on run `r2` | met |
| Electrical | slew 1.0 ns, capacitance and fanout limits | 53 pins over 1.0 ns of slew at `ss_100C_1v60` and 39 at `tt_025C_1v80` (worst 1.663 ns, the `test_mode` net to the clock gate copies and its antenna diodes); capacitance and fanout met | `d28e6a4`, `signoff` electrical on run `r2` | open |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power, fed at the met5 strap ends | VDD 0.485% (8.73 mV), VSS 0.477% (estimate) | `d28e6a4`, `signoff` ir on run `r2` | met |
| Four-state reset | no control output unknown after reset | 5,000 core cycles without an unknown control output | `d28e6a4`, `make reset-xcheck` | met |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | 8,223 flops on 16 chains, 12 lockups; the 0011 pattern shifts through every chain of `6_final.v` | `d28e6a4`, `make scan-shift` on run `r2` | met |
| Hand-off views | every view built and read back | `make handoff` builds every view of run `r2` and reads each one back (PASS) | `d28e6a4`, `make handoff` on run `r2` | met |

## Status

The design is not signed off. The whole sign-off of run `r2` gave SIGNOFF OPEN: 29 checks passed, and the one that failed, `electrical`, is on the pending list. What is open, each in `signoff/pending` with its figure:

- `electrical`: 53 pins over the 1.0 ns slew limit at `ss_100C_1v60` (39 at `tt_025C_1v80`). The worst are the `SCE` pins of the sixteen branch clock gate copies, on the `test_mode` net that the gate copies stretched across the core, and the antenna diodes on it. Run `r1` had 38 such pins on diode nets; the slew margin of 50 that run `r2` used did not clear them. The post-route ECO stage (`make eco`, part of `make flow`) repaired run `r1`'s 38 pins on a copy, and sign-off's timing checks passed on that copy with 0 pins over the limit (`runs/eco_r1e.rst`), but the stage was not run on run `r2` within this session.

Closed since run `r1`:

- `clock-report`: the `clk_core` window is met on run `r2` (3.499 ns, 0.597 ns), after gate copies, three trunk roots and a tighter balancing window (`runs/cts_gate_copies.rst`). This was the fourth tree. Both figures sit at the limit, so the next layout change can take either one out again.
- `rtl`: the mismatch of run `r1` came with the timing repair after the clock tree (pin swaps, a cloned gate, removed buffers; `runs/rtl_probes.rst`). With repair by sizing and buffering only, `rtl` passes on run `r2`.
- `handoff`: the read-back passes on run `r2`. The partly annotated drivers of run `r1` came from trunk nets that shared their names with cells, which the flow no longer makes (`e41e507`).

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

`make signoff` builds every stage from synthesis to GDS (`make flow`, the ECO included), then runs the sign-off, the own checks on the final database and `make handoff`, and fails at the end if any failed. On run `r2` the stages took about five hours (global routing alone 2 h 28 min, most of it in `repair_design` at the slew margin of 50) and the sign-off about an hour; it runs outside CI.
