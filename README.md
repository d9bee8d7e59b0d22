# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 132,185 cells (release 1.0, sign-off size check) around ten SRAM macros.

![Routed layout of the clean rebuild](runs/layout.png)

The picture shows the routing layers of the GDS that the committed flow builds from a clean checkout (the rebuild recorded in `runs/clean_signoff.rst`): the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Sign-off

The database that the committed flow builds in a clean clone signs off: the whole sign-off of that rebuild's final database gave SIGNOFF PASS in modes `func` and `shift` at `ss_100C_1v60`, `tt_025C_1v80` and `ff_n40C_1v95`, and every own check and `make handoff` pass on the same database (`runs/clean_signoff.rst`). `make signoff FLOW_VARIANT=r2 NUM_CORES=8` itself, run from a fresh clone, ended `make signoff: PASS` in 6 h 8 min (rebuild B in `runs/clean_signoff.rst`): SIGNOFF PASS with its `record` check within the bounds of `runs/signoff.csv`, every own check and `make handoff` passing, on a database whose ECO outputs are byte-identical to the recorded rebuild's. That clone was fast-forwarded during the run from `976e992` to `e6676ed`; the commits changed only `flow/scripts/eco.tcl` before its ECO started, then records, as `runs/clean_signoff.rst` lists.

The rebuild's stages up to detailed routing ran as `make signoff` in a clean clone of `3252651`, whose flow files up to routing are those of `208d746`; its post-route ECO, the finish stage, the sign-off with `--record` (`runs/signoff.csv`), the own checks and `make handoff` then ran in the same clone with the files of `208d746`. The ECO there needed three fixes, found on that routed database (`runs/eco_rebuild_r2.rst`): clock nets over the slew limit are split with a buffer, the SRAM clock pins are trimmed into the registers' arrival range, and setup and hold are repaired with margins, with a second round for what routing leaves.

## Release 1.0

Release 1.0 stands as released: the whole sign-off of run `r2` after its post-route ECO gave SIGNOFF PASS with nothing pending, and the release run (`signoff run signoff/pinite_teq.toml --release`) passed on the same database (`runs/release_1_0.rst`, commit `a6b57a9`). Run `r2` was built stage by stage over two sessions, with detailed routing and the finish stage at 12 threads where `make flow` pins 8, and its floorplan stage ran before the flow barred pin swaps, so the committed flow does not rebuild that database exactly; the clean rebuild above is a different layout of the same netlist (the figures of both are in `runs/clean_signoff.rst`). The hand-off figures of `doc/integration.rst` are release 1.0's, with the rebuild's beside them.

## Targets and results

Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. Sign-off figures are from the whole sign-off with `--record` of the clean rebuild on the files of `208d746` (`runs/signoff.csv`); the own checks and `make handoff` ran at `208d746` on the same database.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | corrected estimate 131,000 at `TAPS` = 2, ceiling 262,000 | 132,185 (127,892 logic); 153,714 placed cells | `208d746`, `signoff` size on the rebuild | met |
| Setup and hold, both modes, slow and fast corners | closed after routing, extracted parasitics | func setup +0.010 ns at `ss_100C_1v60`, hold +0.025 ns at `ff_n40C_1v95`; shift setup +11.51 ns, hold +0.025 ns | `208d746`, `signoff` slack on the rebuild | closed, setup with 10 ps |
| Throughput | one block per 790 core cycles at three iterations | every pass p to p+3 interval exactly 790 cycles while backlogged | `208d746`, `signoff` bench | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302, block period 800 cycles | `208d746`, `make elastic-figures` | closed |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns | mean 3.397 ns, skew 0.434 ns at `ss_100C_1v60`; 1.343 ns and 0.262 ns at `ff_n40C_1v95` | `208d746`, `make clock-report` on the rebuild | met |
| Clock-pin slew | 150 ps (sign-off, `tt_025C_1v80`) | 89 ps, no pin over | `208d746`, `signoff` clocks on the rebuild | met |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 1.999 ns, skew at most 0.035 ns | `208d746`, `make clock-report` on the rebuild | met |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | worst 1.876 ns at `ss_100C_1v60`, 0.607 ns at `ff_n40C_1v95` | `208d746`, `make gray-skew` on the rebuild | met |
| Outline | 1.6:1, from 46% utilization; die at most 7,879,000 um2 from RTL freeze | die 3,541.08 x 2,224.96 um (7,878,761 um2), 46.02% at the floorplan | `88f6c25`, `make check-floorplan` (92 of 92) | met |
| Routing, DRC, LVS | met1 to met5, grid on met4 and met5 | 0 router markers, 0 antenna violations; DRC, LVS, routing and antenna checks pass | `208d746`, `signoff` on the rebuild | met |
| Equivalence with the RTL | the layout netlist matches the RTL register by register | `rtl` passes (7 of 7 items), `equiv` passes | `208d746`, `signoff` on the rebuild | met |
| Electrical | slew 1.0 ns, capacitance and fanout limits | 0 pins over at any corner; worst slew 0.687 ns (an SRAM address pin) | `208d746`, `signoff` electrical on the rebuild | met |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power, fed at the met5 strap ends | VDD 0.482% (8.68 mV), VSS 0.476% (estimate) | `208d746`, `signoff` ir on the rebuild | met |
| Power | reported | 191.8 mW on the workload at `tt_025C_1v80` (clock 47.9 mW, SRAMs 70.4 mW) | `208d746`, `signoff` power on the rebuild | reported |
| Four-state reset | no control output unknown after reset | 5,000 core cycles without an unknown control output | `208d746`, `make reset-xcheck` | met |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | 8,223 flops on 16 chains; the 0011 pattern shifts through every chain of `6_final.v`, every length as the flow's `scan_chains.txt` | `208d746`, `make scan-shift` on the rebuild | met |
| Hand-off views | every view built and read back | `make handoff` builds every view of the rebuild and reads each one back (PASS) | `208d746`, `make handoff` on the rebuild | met |

## Status

Closed, with nothing in `signoff/pending`. What is thin or left out:

- Functional setup is met with 10 ps at `ss_100C_1v60` (`u_soft_mapper` `square[0]`). The ECO repairs setup to +0.25 ns on estimates, and routing and extraction took 0.22 ns of it back; a later ECO round repairs hold only, because openroad crashed in the global router on every setup move tried on the ECO's own routed output (`runs/eco_rebuild_r2.rst`).
- The side-root clock chains to the SRAMs and clock mux test inputs repeat every 1,600 um (`PINITE_TRUNK_SPAN`), and the routed hops arrive later than the tree stage's estimates. The ECO corrects that after routing (one net split, five delay cells stepped in the rebuild); a shorter span in the tree stage would remove the cause, and was not tried.
- Hold is closed with 25 ps at `ff_n40C_1v95`.
- Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.
- Four mutants survive, within the `mutants` check's bar: the channel-state macro's inverted clock stands on a proof, two register-port mutants on bench assertions of the host's handshake, and branch 2's clock gate with its test input stuck at 1 on reasoning alone, since no port shows it and sign-off's `design` check bars a bench that reaches inside the design (`doc/verification.rst`).

How the last misses were closed:

- Rebuild from a clean checkout: its first ECO left func setup at -0.182 ns, 31 slew pins on two side-root `clk_core` nets with antenna diodes, and a `clk_core` skew of 0.692 ns from two SRAM clock pins; the fixes above closed all three (`runs/eco_rebuild_r2.rst`).
- `electrical` on run `r2`: case analysis holds `test_mode` constant, and `repair_design` leaves a constant net alone, so the `test_mode` net to the sixteen clock gate copies kept 1.66 ns of slew through global routing. The post-route ECO lifts the case analysis for its slew repair (`runs/eco_r2.rst`).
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

`make signoff` builds every stage from synthesis to GDS (`make flow`, the ECO included), then runs the sign-off, the own checks on the final database and `make handoff`, and fails at the end if any failed. The shift hold stages and the ECO are keyed on the content of their inputs, so a resumed `make signoff` redoes no finished stage. At 8 threads the whole of it took 6 h 8 min in rebuild B: placement 36 min, global routing 46 min, detailed routing with five antenna rounds 117 min and the ECO's two rounds 77 min (both with other runs beside them), the sign-off 42 min, the own checks and hand-off views 27 min. It runs outside CI. The rebuild was made with `FLOW_VARIANT=r2`:

```
make signoff FLOW_VARIANT=r2
```
