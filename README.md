# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 130,816 cells around ten SRAM macros.

![Routed layout of run grid1](runs/layout.png)

The picture shows the routing layers of the routed GDS of run `grid1` (commit `aafba42`): the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Targets and results

Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. Each figure names the commit and the run that made it; the runs are recorded in `runs/`. Run `grid1` is the layout built with the flow of `aafba42` and signed off at `e4c8882` (`runs/signoff_grid1.rst`); its SRAM supply pins were off the grid, which `e4c8882` fixes.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | about 38,000, `TAPS` chosen nearest after synthesis at 2, 3 and 4 | 130,816 cells, 126,570 of them logic cells, at `TAPS` = 2 with Booth multipliers; 107,965 logic cells with ABC's speed script, which places at -3.63 ns | `aafba42`, run `base` synthesis and run `bs` (`runs/synthesis_settings.rst`) | open: 3.4 times the estimate, over the sign-off ceiling of 114,000 |
| Setup and hold, both modes, slow and fast corners | closed after routing, extracted parasitics | func setup WNS -0.622 ns on 12 of 18,841 endpoints (TNS -3.07 ns), `scan_out[5]` output setup -0.036 ns; shift setup met; hold met in both modes at every corner (worst +0.049 ns) | `e4c8882`, `signoff` on run `grid1` | open |
| Throughput | one block per 790 core cycles at three iterations | largest pass p to p+3 interval 790 cycles while backlogged, every interval exactly 790 | `e4c8882`, `signoff` bench on run `grid1` | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302 symbols, block period 801 and 799 cycles | `e4c8882`, `signoff` figures of run `grid1` and `make elastic-figures` | closed |
| Lane input budget | input delay 2.0 ns min, 18.0 ns max on rising `laneN_clk` | met: worst lane input slack +11.50 ns setup and +2.29 ns hold at `ss_100C_1v60`; no sign-off miss is on a port path other than `scan_out[5]` | `aafba42`, STA with the flow's extracted parasitics of run `grid1`; `signoff` at `e4c8882` | met on run `grid1` |
| LLR output and a priori input budgets | output delay 6.0 ns, input delay 6.7 ns | met: LLR outputs +5.10 ns, a priori inputs +3.28 ns setup at `ss_100C_1v60`, hold at least +0.36 ns | `aafba42`, STA with the flow's extracted parasitics of run `grid1`; `signoff` at `e4c8882` | met on run `grid1` |
| Register port budget | 8.0 ns each way | met: inputs +9.47 ns, outputs +9.77 ns setup at `ss_100C_1v60`, hold at least +0.40 ns | `aafba42`, STA with the flow's extracted parasitics of run `grid1`; `signoff` at `e4c8882` | met on run `grid1` |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns | mean insertion 4.06 ns, skew 0.51 ns at `ss_100C_1v60` with extracted parasitics; clock pin slew up to 263 ps at `tt_025C_1v80` against sign-off's 150 ps | `aafba42`, `make clock-report` and `signoff` on run `grid1` (`runs/cts_leaf_balance.rst`) | open: insertion and clock pin slew; skew met |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 1.83 ns, skew at most 0.073 ns at `ss_100C_1v60`, extracted parasitics | `aafba42`, `make clock-report` on run `grid1` | met |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | within 3.0 ns on all eight buses, worst 0.95 ns at `ss_100C_1v60` and 0.30 ns at `ff_n40C_1v95`, extracted parasitics | `aafba42`, `make gray-skew` on run `grid1` | met |
| Outline | 1.6:1 east-west to north-south, from 46% utilization | die 3,541.08 x 2,224.96 um (1.59:1), core 3,520.84 x 2,203.20 um at 45.94% | `aafba42`, run `base` floorplan | closed |
| Routing | met1 to met5, power grid on met4 and met5 | no router marker after the first call of the detailed router, no antenna violation; `signoff` routing, antenna and the kit's DRC deck pass; LVS matches every signal, but VDD and VSS are in 11 pieces (SRAM supplies) | `aafba42`, run `grid1` (`runs/route_grid1.rst`) | open: the supply fault, fixed in `e4c8882` and not yet routed |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power | not measured: the supplies of run `grid1` are not in one piece; power 161.8 mW (estimate) | `e4c8882`, `signoff` on run `grid1` | open |
| Four-state reset | no control output unknown after reset | 5,000 core cycles without an unknown control output | `e4c8882`, `make reset-xcheck` | closed |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | 16 chains of 507 and 508 flops, 12 lockups; the 0011 pattern shifts through every chain of the final netlist | `aafba42`, `make scan-shift` on run `grid1` | met |

## Status

The design is not signed off. The whole sign-off ran in both modes on the routed GDS of run `grid1` (`runs/signoff_grid1.rst`, figures in `runs/signoff.csv`). Lock, design, bench (twelve runs), coverage (more than 90% of lines and branches), mutants and goals pass, and the checks of gate simulation, equivalence, RTL match, structure, placement, routing, antennas, power, DRC, corners, parasitics, SDC, constrained paths and exceptions pass in substance. The open items stand in `signoff/pending` with their figures: the netlist's size, SRAM supply pins off the grid (with grid, macros, LVS and IR drop), two synchronizer first stages that feed a lockup latch, setup at -0.622 ns, the clock pin slew at the typical corner and slews raised by antenna diodes. The supply and crossing faults are fixed in the flow from `e4c8882` and `b7e572f`, and the grid, macro and crossing checks pass on the clock-tree database of the rebuilt run `base`, which has not yet been routed. The project's own `clk_core` insertion target (3.5 ns) is missed at 4.06 ns.

RTL freeze is declared at commit `cb636c1`, the last change to `rtl/`. Later RTL changes need a reason from a report, a review or a failing test. At 46% utilization the frozen netlist gives a die of 3,541.08 x 2,224.96 um (7,878,761 um2).

## Documents

The documents are in `doc/` (start at `doc/index.rst`). The behaviour, numbers, floorplan and clocking are in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the testbench and its runs in `doc/verification.rst`, the design review in `doc/design_review.rst` and the notes for chip integration in `doc/integration.rst`. The floorplan sizes measured from the netlist go in `doc/floorplan.rst`.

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

CI runs `make ci`, which `.ci/run` calls. It runs the lock, design and bench checks, places the design, runs the early sign-off checks on the placed database and checks the floorplan and scan targets.

```
make ci
```

`make signoff` is the full sign-off run. It takes hours and runs outside CI.
