# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 132,185 cells (release 1.0, sign-off size check) around ten SRAM macros.

![Routed layout of run r11](runs/layout.png)

The picture shows the routing layers of the GDS of run `r11`, which `make signoff` built from a clean clone of `80ebcf3` (`runs/build_r11.rst`): the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Sign-off

Release 1.0 (run `r2`) is the signed-off release, and the hand-off views that the chip team holds are its own (`runs/release_1_0.rst`). Its database is superseded as a build: the committed flow no longer rebuilds it, since its floorplan stage ran before pin swaps were barred, and it has no spare cells.

The committed flow now adds spare cells, ends the side-root clock chains in landing buffers, keeps the soft mapper south of the soft-symbol macro, buffers long SRAM inputs at the pin and repairs antennas with diodes before routing and with rounds that reuse the router's pin access. Its clean build, run `r11` (`make signoff FLOW_VARIANT=r11 NUM_CORES=8` in a fresh clone of `80ebcf3`, 3 h 25 min), is not signed off in full:

- `signoff` passed every check but `record`, whose figures were still the previous layout's (cell area, excepted endpoints and setup slack moved with the changes). `signoff run --record` on the same database then gave SIGNOFF PASS with 30 checks passed and wrote `runs/signoff.csv`.
- The project's clock report failed: `clk_core` skew 0.621 ns at `ss_100C_1v60` against 0.6 ns (mean 3.431 ns). It stands in `signoff/pending`. Every other own check and `make handoff` passed.

The post-route ECO now also trims early register groups into the late end of the tree less 0.62 ns of late arrival (`ECO_CLOCK_WINDOW`), by stepping the delay cells above them or adding a `clkbuf_2` ahead of their leaf buffer. Run as `make eco` and `make gds` on a copy of run r11's routed database (variant `r11e`), it stepped or added 72 cells and both modes were clean after routing (setup +0.315 ns, hold +0.024 ns). The clock report then read `clk_core` mean 3.440 ns and skew 0.571 ns, but on the flow's `6_final.spef`, which the platform's typical rules give. The own clock and Gray-bus checks now extract the final database with the kit's maximum RC at `ss_100C_1v60` and minimum RC at `ff_n40C_1v95`, as sign-off does, and on that extraction r11e misses: mean 3.551 ns, skew 0.635 ns. The `clk_core` figures of r11 below were read the old way too; sign-off's own clock arrival figure for r11 at `ss_100C_1v60` is 3.543 ns.

## Targets and results

Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. Sign-off figures are from `signoff run --record` on the final database of run `r11` (built from `80ebcf3`, `runs/signoff.csv`); the own checks and `make handoff` ran inside that build's `make signoff`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | corrected estimate 131,000 at `TAPS` = 2, ceiling 262,000 | 132,185 (127,892 logic) | `80ebcf3`, `signoff` size on r11 | met |
| Setup and hold, both modes, slow and fast corners | closed after routing, extracted parasitics | func setup +0.313 ns at `ss_100C_1v60`, hold +0.021 ns at `ff_n40C_1v95`; routed setup before the ECO +0.315 ns | `80ebcf3`, `signoff` slack on r11; ECO log | closed |
| Throughput | one block per 790 core cycles at three iterations | every pass p to p+3 interval exactly 790 cycles while backlogged | `80ebcf3`, `signoff` bench | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302, block period 800 cycles | `80ebcf3`, `make elastic-figures` in r11 | closed |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns | mean 3.431 ns, skew 0.621 ns at `ss_100C_1v60`; 1.355 ns and 0.297 ns at `ff_n40C_1v95` (on `6_final.spef`, typical RC; with maximum RC the tree before the ECO read mean 3.541 ns, skew 0.676 ns) | `80ebcf3`, `make clock-report` and `make clock-report-pre-eco` on r11 | open (pending) |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 1.965 ns, skew at most 0.044 ns | `80ebcf3`, `make clock-report` on r11 | met |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | worst 1.858 ns at `ss_100C_1v60` | `80ebcf3`, `make gray-skew` on r11 | met |
| Outline | 1.6:1, from 46% utilization; die at most 7,879,000 um2 from RTL freeze | die 3,541.08 x 2,224.96 um (7,878,761 um2), 46.05% at the floorplan | `80ebcf3`, `make check-floorplan` on r11's placed database (97 of 97) | met |
| Spare cells | about 1% of the logic, the specification's mix, every logic cell within 250 um of a cluster | 137 clusters, 1,644 cells (1.14% of 144,322); farthest logic cell 216 um; all 1,644 in the final database | `80ebcf3`, `make check-floorplan` on r11 | met |
| Routing, DRC, LVS | met1 to met5, grid on met4 and met5 | DRC, LVS, routing and antenna checks pass | `80ebcf3`, `signoff` on r11 | met |
| Equivalence with the RTL | the layout netlist matches the RTL register by register | `rtl` passes (7 of 7 items), `equiv` passes | `80ebcf3`, `signoff` on r11 | met |
| Electrical | slew 1.0 ns, capacitance and fanout limits | `electrical` passes (19 of 19 items) | `80ebcf3`, `signoff` on r11 | met |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power, fed at the met5 strap ends | `ir` passes (2 of 2 items; estimate) | `80ebcf3`, `signoff` ir on r11 | met |
| Power | reported | 193.2 mW on the workload at `tt_025C_1v80` | `80ebcf3`, `signoff` power on r11 | reported |
| Four-state reset | no control output unknown after reset | 5,000 core and 3,333 register cycles without an unknown control output | `80ebcf3`, `make reset-xcheck` in r11 | met |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | the 0011 pattern shifts through all 16 chains of `6_final.v`, every length as the flow's `scan_chains.txt` | `80ebcf3`, `make scan-shift` in r11 | met |
| Hand-off views | every view built and read back | `make handoff` builds every view of r11 and reads each one back (PASS) | `80ebcf3`, `make handoff` in r11 | met |

## Status

Not signed off at the committed flow: the `clk_core` skew of run r11 (0.621 ns against 0.6 ns) stands in `signoff/pending`. Release 1.0 stays the signed-off release. What is thin or left out:

- The `clk_core` skew. In run r11 the latest registers sit four tree-builder levels below tap 9, behind a level with 0.526 ns of slew, and the earliest are branch 2 and 3 registers that balancing left at the early end. The clock tree stage balances on placement estimates; the routed database before the ECO read 0.676 ns with the kit's maximum-RC extraction (mean 3.541 ns), so the target of closing the tree at its own stage is not met. The ECO's register trim is the guard for it and has not yet been through a full build.
- Several clock trunk nets at the south pin are routed partly on met1 and met2 (up to 497 um), although global routing is given met3 to met5 for clock nets; the cause was not found (`runs/run_s1.rst`).
- Before the ECO, 71 to 86 pins are over the slew limit on the `test_mode` net to the clock gate copies and its diodes, which the flow's repair leaves alone under case analysis; the ECO repairs them, as in run r2.
- Hold is closed with 21 ps at `ff_n40C_1v95`.
- Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.
- Four mutants survive, within the `mutants` check's bar: the channel-state macro's inverted clock stands on a proof, two register-port mutants on bench assertions of the host's handshake, and branch 2's clock gate with its test input stuck at 1 on reasoning alone, since no port shows it and sign-off's `design` check bars a bench that reaches inside the design (`doc/verification.rst`).

Earlier closures are recorded in `runs/`: the clean rebuild of run r2 at `208d746` signed off with func setup +0.010 ns after its ECO split two clock nets and trimmed SRAM clock pins (`runs/clean_signoff.rst`, `runs/eco_rebuild_r2.rst`); the `test_mode` slew of run r2 (`runs/eco_r2.rst`); the first clock window (`runs/cts_gate_copies.rst`); and the `rtl` mismatch of run r1 (`runs/rtl_probes.rst`).

RTL freeze was declared at `cb636c1`. The RTL changed after it for three reasons that the reports gave: the block assembler counts the losses that were silent (`78e3dee`, the bench's assembler run), and registers were added on the ring-writer reports (`72c1b63`) and ahead of the ring read address (`3e3e77a`) for the two worst setup paths of run grid1. The die outline stays at the figure of RTL freeze. The work since has changed no RTL.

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

`make signoff` builds every stage from synthesis to GDS (`make flow`, the ECO included), then runs the sign-off, the own checks on the final database and `make handoff`, and fails at the end if any failed. The shift hold stages and the ECO are keyed on the content of their inputs, so a resumed `make signoff` redoes no finished stage. At 8 threads the whole of it took 3 h 25 min in run r11, with another build beside it for most of that time: synthesis 3 min, placement 23 min, clock tree 6 min, global routing 36 min, detailed routing with two antenna rounds 38 min, the ECO's one round 24 min, the finish 5 min, the sign-off 44 min and the own checks and hand-off views 25 min (`runs/build_r11.rst`). It runs outside CI:

```
make signoff FLOW_VARIANT=r11
```
