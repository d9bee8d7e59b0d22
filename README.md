# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 132,185 cells (release 1.0, sign-off size check) around ten SRAM macros.

![Routed layout of release 1.0](runs/layout.png)

The picture shows the routing layers of the release 1.0 GDS (run `r2` after its post-route ECO): the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Release 1.0

Release 1.0 is signed off: the whole sign-off of run `r2` after its post-route ECO gave SIGNOFF PASS with nothing pending, in modes `func` and `shift` at `ss_100C_1v60`, `tt_025C_1v80` and `ff_n40C_1v95`, and the release run (`signoff run signoff/pinite_teq.toml --release`) passed on the same database (`runs/release_1_0.rst`). Every own check and `make handoff` pass on that database. The release commit is the one that adds `runs/release_1_0.rst`; the sign-off ran on the files of `3252651`, and what changed after it is documentation and records only.

Run `r2` (`runs/run_r2.rst`) is the netlist of RTL `3e3e77a` laid out with the flow of `78a2f1a` up to detailed routing, then the post-route ECO of `7575eaf` (`runs/eco_r2.rst`) and the finish stage. One thing was not done as the release procedure asks: the database was built stage by stage over two sessions, with detailed routing and the finish stage at 12 threads where `make flow` pins 8, and `make signoff` was not run from a clean checkout of the release commit (its stages take about five hours, its sign-off about an hour). A rebuild does not repeat the release database exactly: run `r2`'s floorplan stage ran before the flow barred pin swaps, and swapped the inputs of two gates in the core reset synchronizer, so a rebuild from the committed files differs from global placement on (`runs/release_1_0.rst`).

## Targets and results

Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. Sign-off figures are from the whole sign-off with `--record` on the files of `7575eaf` (`build/signoff-r2e`, committed with `runs/signoff.csv` as `3252651`), which the release run repeated; the own checks and `make handoff` ran at `7575eaf` on the same database.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | corrected estimate 131,000 at `TAPS` = 2, ceiling 262,000 | 132,185 (127,892 logic); 153,872 placed cells | `3252651`, `signoff` size on run `r2` | met |
| Setup and hold, both modes, slow and fast corners | closed after routing, extracted parasitics | func setup +0.302 ns at `ss_100C_1v60`, hold +0.0098 ns at `ff_n40C_1v95`; shift setup +11.34 ns, hold +0.0098 ns | `3252651`, `signoff` slack on run `r2` | closed |
| Throughput | one block per 790 core cycles at three iterations | every pass p to p+3 interval exactly 790 cycles while backlogged | `3252651`, `signoff` bench | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302, block period 800 cycles | `7575eaf`, `make elastic-figures` | closed |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns | mean 3.499 ns, skew 0.600 ns at `ss_100C_1v60`; 1.377 ns and 0.265 ns at `ff_n40C_1v95` | `7575eaf`, `make clock-report` on run `r2` | met, with no margin |
| Clock-pin slew | 150 ps (sign-off, `tt_025C_1v80`) | 83 ps, no pin over | `3252651`, `signoff` clocks on run `r2` | met |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 1.974 ns, skew at most 0.057 ns | `7575eaf`, `make clock-report` on run `r2` | met |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | worst 1.964 ns at `ss_100C_1v60`, 0.617 ns at `ff_n40C_1v95` | `7575eaf`, `make gray-skew` on run `r2` | met |
| Outline | 1.6:1, from 46% utilization; die at most 7,879,000 um2 from RTL freeze | die 3,541.08 x 2,224.96 um (7,878,761 um2), 46.02% at the floorplan | `88f6c25`, `make check-floorplan` (92 of 92) | met |
| Routing, DRC, LVS | met1 to met5, grid on met4 and met5 | 0 router markers, 0 antenna violations; DRC (236 rules), LVS, routing and antenna checks pass | `3252651`, `signoff` on run `r2` | met |
| Equivalence with the RTL | the layout netlist matches the RTL register by register | `rtl` passes (7 of 7 items), `equiv` passes | `3252651`, `signoff` on run `r2` | met |
| Electrical | slew 1.0 ns, capacitance and fanout limits | 0 pins over at any corner; worst slew 0.587 ns (an SRAM address pin) | `3252651`, `signoff` electrical on run `r2` | met |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power, fed at the met5 strap ends | VDD 0.485% (8.73 mV), VSS 0.477% (estimate) | `3252651`, `signoff` ir on run `r2` | met |
| Power | reported | 192.7 mW on the workload at `tt_025C_1v80` (clock 49.0 mW, SRAMs 70.4 mW) | `3252651`, `signoff` power on run `r2` | reported |
| Four-state reset | no control output unknown after reset | 5,000 core cycles without an unknown control output | `7575eaf`, `make reset-xcheck` | met |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | 8,223 flops on 16 chains, 12 lockups; the 0011 pattern shifts through every chain of `6_final.v` | `7575eaf`, `make scan-shift` on run `r2` | met |
| Hand-off views | every view built and read back | `make handoff` builds every view of run `r2` and reads each one back (PASS) | `7575eaf`, `make handoff` on run `r2` | met |

## Status

Closed, with nothing in `signoff/pending`. What is thin or left out:

- The `clk_core` window is met with no margin: mean 3.499 ns against at most 3.5 ns and skew 0.600 ns against at most 0.6 ns at `ss_100C_1v60` (the ECO moved the skew from 0.597 ns). Any layout change can take it out again. With an ideal edge at the port, `make handoff`'s latency file reads 3.213 ns, because the port drives four `clkbuf_16` inputs (`doc/integration.rst`).
- Hold is closed with 9.8 ps at `ff_n40C_1v95`, on a scan data pin.
- Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.
- `make signoff` from a clean checkout was not run for the release (see above). A rebuild started afterwards in a clean clone of `3252651` got to its sign-off, with no verdict before it was stopped, and its ECO's own figures show that it does not close: func setup -0.182 ns on four `u_soft_mapper` registers, and 31 pins over the slew limit on two side-root `clk_core` nets that carry antenna diodes and that `repair_design` skips as clock nets (`runs/rebuild_r2.rst`). Until a rebuild passes, the sign-off stands on the release database only, not on the flow.
- Four mutants survive, within the `mutants` check's bar: the channel-state macro's inverted clock stands on a proof, two register-port mutants on bench assertions of the host's handshake, and branch 2's clock gate with its test input stuck at 1 on reasoning alone, since no port shows it and sign-off's `design` check bars a bench that reaches inside the design (`doc/verification.rst`).

How the last misses were closed:

- `electrical`: case analysis holds `test_mode` constant, and `repair_design` leaves a constant net alone, so the `test_mode` net to the sixteen clock gate copies kept 1.66 ns of slew through global routing. The post-route ECO lifts the case analysis for its slew repair and repaired all 53 pins (`runs/eco_r2.rst`).
- `clock-report`: the window was met after gate copies, three trunk roots and a tighter balancing window, the fourth tree (`runs/cts_gate_copies.rst`).
- `rtl`: the mismatch of run `r1` came with the timing repair after the clock tree (pin swaps, a cloned gate, removed buffers; `runs/rtl_probes.rst`). With repair by sizing and buffering only, `rtl` passes.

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

`make signoff` builds every stage from synthesis to GDS (`make flow`, the ECO included), then runs the sign-off, the own checks on the final database and `make handoff`, and fails at the end if any failed. On run `r2` the stages took about five hours (global routing alone 2 h 28 min, most of it in `repair_design` at the slew margin of 50, and the ECO 36 min) and the sign-off 48 min at 10 jobs; it runs outside CI. The release was built with `FLOW_VARIANT=r2`:

```
make signoff FLOW_VARIANT=r2
signoff run signoff/pinite_teq.toml -D variant=r2 --release
```
