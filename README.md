# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 132,185 cells (release 1.0, sign-off size check) around ten SRAM macros.

![Routed layout of run r13](runs/layout.png)

The picture shows the routing layers of the GDS of run `r13`, which `make signoff` built from a clean clone of `08ba44e` (`runs/build_r13.rst`): the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Sign-off

Release 1.0 (run `r2`) is the signed-off release, and the hand-off views that the chip team holds are its own (`runs/release_1_0.rst`). Its own clock report passed on the flow's typical-RC SPEF; read with the kit's maximum RC, as sign-off pairs the slow corner, its `clk_core` tree misses both targets at `ss_100C_1v60` (mean 3.600 ns, skew 0.634 ns). Its hand-off latency file was extracted with maximum RC and stands. Its database is superseded as a build: the committed flow no longer rebuilds it, since its floorplan stage ran before pin swaps were barred, and it has no spare cells.

The committed flow adds spare cells, builds the `clk_core` trunk to taps of about 150 sinks with side-root chains that end in landing buffers, keeps the soft mapper south of the soft-symbol macro, buffers long SRAM inputs at the pin, repairs antennas with diodes before routing and with rounds that reuse the router's pin access, and trims early register clock groups in the post-route ECO. The own clock and Gray-bus checks read the final database extracted with the kit's maximum RC at `ss_100C_1v60` and minimum RC at `ff_n40C_1v95`, as sign-off does; up to `4b7cc0a` they read the flow's typical-RC `6_final.spef`, which made the clock tree look 0.1 ns shorter and its skew smaller than sign-off's extraction gives.

Its latest clean build, run `r13` (`make signoff FLOW_VARIANT=r13 NUM_CORES=8` in a fresh clone of `08ba44e`, `runs/build_r13.rst`), is the layout of the RTL with the four reset and crossing repairs. It is not signed off:

- `signoff` fails on the `rtl` check: 1,559 of 8,236 registers and 4 SRAM inputs without a proved match, with 63 RTL registers and 23 netlist registers without a partner, the figures of run r1's final database. `equiv` (the layout netlist against synthesis), `gatesim` (the bench on the layout netlist), DRC, LVS, antennas and both modes' timing pass. The check passes on the same flow's databases of `5a15b85` and on a synthesis of the repaired RTL without the register-port repair, and fails on databases of the repaired RTL from synthesis on; why it loses these partners was not found, so the item is open (`runs/build_r13.rst`).
- The verdict is `SIGNOFF FAIL pinite_teq (not signed off): 28 passed; failed: rtl, record`. `record` fails because `runs/signoff.csv` still holds run r11's figures: power 200.47 mW against 193.23 mW, and 1,267 excepted endpoints against 1,263. DRC, LVS and the rest pass, with func setup +0.264 ns at `ss_100C_1v60` and hold +0.017 ns at `ff_n40C_1v95`. The own checks and `make handoff`, which run after the sign-off, had not finished when this record was written.
- Before the ECO, functional setup was +0.154 ns at `ss_100C_1v60` (r12: -0.046 ns), with 16 hold misses that the ECO repaired. The registers' `clk_core` arrival was 3.613 to 4.318 ns late, about 0.3 ns later than r12's, and the ECO's register trim, now held to a 0.52 ns window, stepped or added 166 delay cells (to 3.799 to 4.318 ns). The tree's mean insertion is therefore likely above its 3.5 ns ceiling; the clock report was not run on r13 in this record.

Release 1.1 has not been built. The trials behind the tree changes and what they showed are in `runs/clock_tree_trials.rst`.

## Targets and results

The table below holds run r12's figures (the RTL before the reset and crossing repairs) except where a row names r13. Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. Figures are from run `r12`, `make signoff` of `c9407d5` in a clean clone (`runs/build_r12.rst`): sign-off figures from its `signoff` run, own checks and `make handoff` from the same `make signoff`. `runs/signoff.csv` holds run r11's figures, which r12's `record` check found within 2%.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | corrected estimate 131,000 at `TAPS` = 2, ceiling 262,000 | 132,185 | `c9407d5`, `signoff` size on r12 | met |
| Setup and hold, both modes, slow and fast corners | closed after routing, extracted parasitics | func setup +0.124 ns at `ss_100C_1v60`, hold +0.014 ns at `ff_n40C_1v95`; shift setup +11.282 ns; routed func setup before the ECO -0.046 ns (2 endpoints) | `c9407d5`, `signoff` slack on r12; ECO log | closed after the ECO; open before it |
| Throughput | one block per 790 core cycles at three iterations | every pass p to p+3 interval exactly 790 cycles while backlogged | `c9407d5`, `signoff` bench on r12 | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302, block period 800 cycles | `c9407d5`, `signoff` bench and `make elastic-figures` in r12 | closed |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns, closed before the ECO | final: mean 3.419 ns, skew 0.636 ns at `ss_100C_1v60` (maximum RC); 1.276 ns and 0.247 ns at `ff_n40C_1v95`. Before the ECO: mean 3.400 ns, skew 0.669 ns | `c9407d5`, `make clock-report` in r12; pre-ECO report on r12's `5_route_pre_eco.odb` | open (pending) |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 2.058 ns, skew at most 0.061 ns (maximum RC) | `c9407d5`, `make clock-report` in r12 | met |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | worst 1.200 ns at `ss_100C_1v60`, 0.382 ns at `ff_n40C_1v95` (maximum and minimum RC) | `c9407d5`, `make gray-skew` in r12 | met |
| Outline | 1.6:1, from 46% utilization; die at most 7,879,000 um2 from RTL freeze | die 3,541.08 x 2,224.96 um (7,878,761 um2), 46.05% at the floorplan | `c9407d5`, `scripts/check_floorplan.py` on r12's placed database (97 of 97) | met |
| Spare cells | about 1% of the logic, the specification's mix, every logic cell within 250 um of a cluster | 137 clusters, 1,644 cells (1.14% of 144,322); farthest logic cell 216 um | `c9407d5`, `scripts/check_floorplan.py` on r12's placed database | met |
| Routing, DRC, LVS | met1 to met5, grid on met4 and met5 | DRC, LVS, routing and antenna checks pass | `c9407d5`, `signoff` on r12 | met |
| Equivalence with the RTL | the layout netlist matches the RTL register by register | r12: `rtl` passes (7 of 7 items), `equiv` passes. r13: `rtl` fails (1,559 of 8,236 registers without a proved match), `equiv` and `gatesim` pass | `c9407d5`, `signoff` on r12; `08ba44e`, `signoff` on r13 | open on r13 |
| Electrical | slew 1.0 ns, capacitance and fanout limits | `electrical` passes (19 of 19 items) | `c9407d5`, `signoff` on r12 | met |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power, fed at the met5 strap ends | `ir` passes (2 of 2 items; estimate) | `c9407d5`, `signoff` ir on r12 | met |
| Power | reported | 196.3 mW on the workload at `tt_025C_1v80`, 52.2 mW of it in the clock | `c9407d5`, `signoff` power on r12 | reported |
| Four-state reset | no control output unknown after reset | 5,000 core cycles after the reset release without an unknown control output | `c9407d5`, `make reset-xcheck` in r12 | met |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | the 0011 pattern shifts through all 16 chains of `6_final.v`, every length as the flow's `scan_chains.txt` | `c9407d5`, `make scan-shift` in r12 | met |
| Hand-off views | every view built and read back | `make handoff` builds every view of r12 and reads each one back (PASS) | `c9407d5`, `make handoff` in r12 | met |

## Status

Not signed off at the committed RTL and flow: run r13 fails the `rtl` check (above), and the `clk_core` skew of run r12 (0.636 ns against 0.6 ns, maximum RC) stands in `signoff/pending`. Release 1.0 stays the signed-off release. What is thin or left out:

- The `clk_core` tree is not closed at its own stage. It balances on placement estimates, and routing moves whole trunk chains against them: in the trials the long west chains arrive up to 0.35 ns earlier than placed, and the chains with met1 or met2 hops up to 0.15 ns later (`runs/clock_tree_trials.rst`). Global routing puts more than 100 um of met1 or met2 on 16 to 19 of 152 trunk nets although clock nets are given met3 to met5. The ECO's register trim narrows the final skew but did not close it in r12.
- Functional setup before the ECO is -0.046 ns in r12, on branch paths whose launch and capture registers hang below different copies of a clock gate; the ECO closes it (+0.124 ns at sign-off), so the target of +0.1 ns before the ECO is not met at the committed settings. Run r11, with regions of 300 sinks, had +0.315 ns before the ECO.
- Before the ECO, 77 pins are over the slew limit on the `test_mode` net to the clock gate copies and its diodes, which the flow's repair leaves alone under case analysis; the ECO repairs them.
- Hold is closed with 14 ps at `ff_n40C_1v95`.
- Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.
- Four mutants survive, within the `mutants` check's bar: the channel-state macro's inverted clock stands on a proof, two register-port mutants on bench assertions of the host's handshake, and branch 2's clock gate with its test input stuck at 1 on reasoning alone, since no port shows it and sign-off's `design` check bars a bench that reaches inside the design (`doc/verification.rst`).

Earlier closures are recorded in `runs/`: the clean rebuild of run r2 at `208d746` signed off with func setup +0.010 ns after its ECO split two clock nets and trimmed SRAM clock pins (`runs/clean_signoff.rst`, `runs/eco_rebuild_r2.rst`); the `test_mode` slew of run r2 (`runs/eco_r2.rst`); the first clock window (`runs/cts_gate_copies.rst`); and the `rtl` mismatch of run r1 (`runs/rtl_probes.rst`).

RTL freeze was declared at `cb636c1`. The RTL changed after it for three reasons that the reports gave: the block assembler counts the losses that were silent (`78e3dee`, the bench's assembler run), and registers were added on the ring-writer reports (`72c1b63`) and ahead of the ring read address (`3e3e77a`) for the two worst setup paths of run grid1. Four faults at resets and clock crossings changed it again (`f7de136`, `9f7875b`): `llr_data` takes the core reset, a lane reset discards the blocks that its branch holds once when it asserts, `reg_ack` never rises while `core_rst_n` is low and an access that a core reset cuts is kept until the core has performed it again, and the held access and read data of the register crossing have no reset, so that neither reset changes them while the other side samples them (`runs/rtl_resets_crossings.rst`). The die outline stays at the figure of RTL freeze.

`runs/r1/rename_clock_nets.tcl` renames the clock trunk nets of run r1's final database for its sign-off. It runs on the layout of `373414d`; the clock trunk script names those nets itself from `e41e507` on, so no later layout needs it.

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

`make signoff` builds every stage from synthesis to GDS (`make flow`, the ECO included), then runs the sign-off, the own checks on the final database and `make handoff`, and fails at the end if any failed. The shift hold stages and the ECO are keyed on the content of their inputs, so a resumed `make signoff` redoes no finished stage. At 8 threads the whole of it took 3 h 56 min in run r12, with trial runs on 4 to 7 threads beside it for most of that time: synthesis and floorplan 3 min, placement 24 min, clock tree 7 min, global routing 46 min, detailed routing with two antenna rounds 39 min, the ECO's one round 43 min (with one detailed-routing retry), the finish 4 min, the sign-off 49 min and the own checks and hand-off views 20 min (`runs/build_r12.rst`). Run r11 took 3 h 25 min (`runs/build_r11.rst`). It runs outside CI:

```
make signoff FLOW_VARIANT=r12
```
