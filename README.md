# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 131,890 cells (run r15, sign-off size check) around ten SRAM macros.

![Routed layout of run r15](runs/layout.png)

The picture shows the routing layers of the GDS of run `r15`, the ECO and finish of `c9806d9` on the routed database that the flow built from a clean clone of `e340a6e` (`runs/build_r15.rst`): the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Sign-off

Release 1.0 (run `r2`) is the release whose hand-off views the chip team holds (`runs/release_1_0.rst`). Its own clock report passed on the flow's typical-RC SPEF; read with the kit's maximum RC, as sign-off pairs the slow corner, its `clk_core` tree misses both targets at `ss_100C_1v60` (mean 3.600 ns, skew 0.634 ns). Its hand-off latency file was extracted with maximum RC and stands. Its database is superseded as a build: the committed flow no longer rebuilds it, since its floorplan stage ran before pin swaps were barred, and it has no spare cells. Release 1.1 has not been built.

The committed flow adds spare cells, builds the `clk_core` trunk to taps of about 150 sinks with side-root chains that end in landing buffers, keeps the soft mapper south of the soft-symbol macro, buffers long SRAM inputs at the pin, and repairs antennas with diodes before routing and with rounds that reuse the router's pin access. Its post-route ECO times the routed database on the kit's maximum-RC extraction at `ss_100C_1v60` and minimum RC at `ff_n40C_1v95`, trims early register clock groups, then holds every SRAM clock pin inside the registers' arrival range as it stands after that trim, and runs another round if a pin is left outside. The own clock and Gray-bus checks read the final database extracted the same way, as sign-off does.

The block meets its sign-off and its own checks at the committed flow in run `r15` (`runs/build_r15.rst`): the post-route ECO and finish stage of `c9806d9` on the routed database of run `r14` (`make flow FLOW_VARIANT=r14 NUM_CORES=8` in a fresh clone of `e340a6e`, `runs/build_r14.rst`; the flow's inputs up to detailed routing are the same at both commits), then `signoff run signoff/pinite_teq.toml -D variant=r15 --record`, `make own-checks OWN_CHECKS_FINAL=1` and `make handoff` on its database.

- The sign-off ends `SIGNOFF PASS pinite_teq: 29 passed; not applicable: lock, frozen, levels, faults, record`, with func setup +0.128 ns at `ss_100C_1v60` and hold +0.008 ns at `ff_n40C_1v95`. It ran with `--record`, so `record` wrote the run's figures into `runs/signoff.csv` and compared none of them.
- Every own check passes, the `clk_core` tree with 0.505 ns of skew and a mean of 3.457 ns at `ss_100C_1v60` (maximum RC), and `make handoff` passes. No item is pending.

The trials behind the tree changes and what they showed are in `runs/clock_tree_trials.rst`.

## Targets and results

Figures are from run `r15`, the ECO and finish of `c9806d9` on run r14's routed database (`runs/build_r15.rst`): sign-off figures from its `signoff` run, own checks and `make handoff` from the same database. The floorplan figures are from r14's placed database, which r15 shares. Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. `runs/signoff.csv` holds run r15's figures, written by its sign-off with `--record`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | corrected estimate 131,000 at `TAPS` = 2, ceiling 262,000 | 131,890 | `c9806d9`, `signoff` size on r15 | met |
| Setup and hold, both modes, slow and fast corners | closed after routing, extracted parasitics | func setup +0.128 ns at `ss_100C_1v60`, hold +0.008 ns at `ff_n40C_1v95`; shift setup +13.107 ns; routed func setup before the ECO +0.009 ns, with 15 hold misses at the fast corner | `c9806d9`, `signoff` slack on r15; ECO log | closed after the ECO; open before it |
| Throughput | one block per 790 core cycles at three iterations | every pass p to p+3 interval exactly 790 cycles while backlogged | `c9806d9`, `signoff` bench on r15 | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302, block period 800 cycles | `c9806d9`, `signoff` bench and `make elastic-figures` on r15 | closed |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns, closed before the ECO | final: mean 3.457 ns, skew 0.505 ns at `ss_100C_1v60` (maximum RC); 1.287 ns and 0.214 ns at `ff_n40C_1v95`. Before the ECO: mean 3.436 ns, skew 0.742 ns at `ss_100C_1v60` | `c9806d9`, `make clock-report` and `make clock-report-pre-eco` on r15 | met after the ECO; open before it |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 1.999 ns, skew at most 0.064 ns (maximum RC) | `c9806d9`, `make clock-report` on r15 | met |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | worst 2.001 ns at `ss_100C_1v60`, 0.621 ns at `ff_n40C_1v95` (maximum and minimum RC), both lane 0's read pointer | `c9806d9`, `make gray-skew` on r15 | met |
| Outline | 1.6:1, from 46% utilization; die at most 7,879,000 um2 from RTL freeze | die 3,541.08 x 2,224.96 um (7,878,761 um2), 46.06% at the floorplan | `e340a6e`, `scripts/check_floorplan.py` on r14's placed database (97 of 97) | met |
| Spare cells | about 1% of the logic, the specification's mix, every logic cell within 250 um of a cluster | 137 clusters, 1,644 cells (1.15% of 143,196); farthest logic cell 213 um | `e340a6e`, `scripts/check_floorplan.py` on r14's placed database | met |
| Routing, DRC, LVS | met1 to met5, grid on met4 and met5 | DRC, LVS, routing and antenna checks pass | `c9806d9`, `signoff` on r15 | met |
| Equivalence with the RTL | the layout netlist matches the RTL register by register | `rtl` passes (7 of 7 items; 1,528 of 25,501 compare points rest on random cycles), `equiv` passes | `c9806d9`, `signoff` on r15 | met |
| Electrical | slew 1.0 ns, capacitance and fanout limits | `electrical` passes (19 of 19 items) | `c9806d9`, `signoff` on r15 | met |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power, fed at the met5 strap ends | 0.51% on VDD, 0.50% on VSS (estimate) | `c9806d9`, `signoff` ir on r15 | met |
| Power | reported | 198.7 mW on the workload at `tt_025C_1v80`, 54.0 mW of it in the clock | `c9806d9`, `signoff` power on r15 | reported |
| Four-state reset | no control output unknown after reset | 5,000 core cycles after the reset release without an unknown control output | `c9806d9`, `make reset-xcheck` on r15 | met |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | the 0011 pattern shifts through all 16 chains of `6_final.v`, every length as the flow's `scan_chains.txt` | `c9806d9`, `make scan-shift` on r15 | met |
| Hand-off views | every view built and read back | `make handoff` builds every view of r15 and reads each one back (PASS) | `c9806d9`, `make handoff` on r15 | met |

## Status

Run r15 passes `signoff` and every own check at the committed RTL and flow. The flow's own targets before the ECO (the `clk_core` tree, and +0.1 ns of setup) are not met, and Release 1.0 stays the release whose views the chip team holds. What is thin or left out:

- The `clk_core` tree is not closed at its own stage: before the ECO its skew is 0.742 ns at `ss_100C_1v60`, and the ECO's register and SRAM clock trims bring it to 0.505 ns. The tree balances on placement estimates, and routing moves whole trunk chains against them: in the trials the long west chains arrive up to 0.35 ns earlier than placed, and the chains with met1 or met2 hops up to 0.15 ns later (`runs/clock_tree_trials.rst`). Global routing puts more than 100 um of met1 or met2 on 16 to 19 of 152 trunk nets although clock nets are given met3 to met5.
- Functional setup before the ECO is +0.009 ns, with 15 hold misses at `ff_n40C_1v95`. The ECO closes both (+0.128 ns at sign-off), so the target of +0.1 ns before the ECO is not met at the committed settings.
- Before the ECO, 109 pins are over the slew limit, nearly all on the `test_mode` net to the clock gate copies and its diodes, which the flow's repair leaves alone under case analysis. The ECO repairs them.
- Hold is closed with 8 ps at `ff_n40C_1v95`.
- Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.
- Three mutants survive in r15's sign-off, within the `mutants` check's bar: the channel-state macro's inverted clock, which stands on a proof, `!reg_ack` stuck at 1 in the register port's start condition, which stands on bench assertions of the host's handshake, and branch 2's clock gate with its test input stuck at 1, which stands on reasoning alone, since no port shows it and sign-off's `design` check bars a bench that reaches inside the design (`doc/verification.rst`).
- The slow-host cases of the register crossing (a host that keeps `reg_req` high through a core reset after `reg_ack` has risen) are only in the stand-alone `ack_reset` run, outside the sign-off list, and no run or proof stops `clk_core` during a register reset.

RTL freeze was declared at `cb636c1`. The RTL changed after it for three reasons that the reports gave: the block assembler counts the losses that were silent (`78e3dee`), and registers were added on the ring-writer reports (`72c1b63`) and ahead of the ring read address (`3e3e77a`) for the two worst setup paths of run grid1. Four faults at resets and clock crossings changed it again (`f7de136`, `9f7875b`, and `e340a6e`, which removes an equal copy of `slot_mask` in the pass engine): `llr_data` takes the core reset, a lane reset discards the blocks that its branch holds once when it asserts, `reg_ack` never rises while `core_rst_n` is low and an access that a core reset cuts is kept until the core has performed it again, and the held access and read data of the register crossing have no reset, so that neither reset changes them while the other side samples them (`runs/rtl_resets_crossings.rst`). The die outline stays at the figure of RTL freeze.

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

`make signoff` builds every stage from synthesis to GDS (`make flow`, the ECO included), then runs the sign-off, the own checks on the final database and `make handoff`, and fails at the end if any failed. The shift hold stages and the ECO are keyed on the content of their inputs, so a resumed `make signoff` redoes no finished stage. At 8 threads the whole of it took 3 h 56 min in run r12, with trial runs on 4 to 7 threads beside it for most of that time: synthesis and floorplan 3 min, placement 24 min, clock tree 7 min, global routing 46 min, detailed routing with two antenna rounds 39 min, the ECO's one round 43 min (with one detailed-routing retry), the finish 4 min, the sign-off 49 min and the own checks and hand-off views 20 min (`runs/build_r12.rst`). Run r11 took 3 h 25 min (`runs/build_r11.rst`). Run r14 ran the same three steps one by one, with trial runs beside it until the clock tree: the flow took 4 h 5 min and the sign-off 61 min, with the own checks and hand-off views beside it (`runs/build_r14.rst`). Run r15, on r14's routed database, took 51 min for the ECO, 6 min for the finish and 53 min for the sign-off, with the own checks and hand-off views beside it (`runs/build_r15.rst`). It runs outside CI:

```
make signoff FLOW_VARIANT=r12
```
