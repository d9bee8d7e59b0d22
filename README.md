# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, built as one flat block on sky130hd at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. At `TAPS` = 2 it synthesizes to 212,256 cells around ten SRAM macros.

![Placed layout at TAPS = 2](runs/layout.png)

The picture shows the placed design of run `base` at commit `3f99cec`: the eight ring macros in two columns on the west, the soft-symbol macro north-east and the channel-state macro south-east, with the lane pins on the west edge, the decoder links on the east edge and the register port on the north edge.

## Targets and results

Timing figures are at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates. Each figure names the commit and the run that made it; the runs are recorded in `runs/`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Cell count | about 38,000, `TAPS` chosen nearest after synthesis at 2, 3 and 4 | 212,256 cells at `TAPS` = 2 (222,943 / 284,072 / 351,049 at 2 / 3 / 4 at an earlier commit); 75,375 with stock synthesis settings | `d7f9ae1`, `base` synthesis; `3b8fbbc`, `taps2` to `taps4` (`runs/cell_count.rst`) | open: 5.6 times the estimate, over the sign-off size ceiling |
| Setup at placement | within 5% of the period (WNS no worse than -0.67 ns) | WNS -0.57 ns, TNS -3.61 ns, hold +0.43 ns; every failing endpoint is a scan shift path (scan data input or `scan_out`), which the flow times at the functional period | `3f99cec`, run `base` placement (`runs/place_base_taps2.rst`) | closed |
| Setup and hold, both modes, slow and fast corners | closed after routing | at global route: func setup WNS -4.92 ns (two scan inputs into lane-domain chain heads; the other misses at most -0.12 ns), func hold -0.09 ns at `ff_n40C_1v95`, shift hold -7.28 ns on the same scan paths | `7aee29c`, run `base` global route | open: not routed |
| Throughput | one block per 790 core cycles at three iterations | largest pass p to p+3 interval 790 cycles while backlogged, every interval exactly 790 | `cb636c1`, bench run `test=throughput` | closed |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | no overflow, high-water fill 1 of 8 on every lane, `RING_MIN_SPARE` 302 symbols, block period 801 and 799 cycles | `a7eab8c`, `make elastic-figures` (bench runs `workload` and `workload_slow`) | closed |
| Lane input budget | input delay 2.0 ns min, 18.0 ns max on rising `laneN_clk` | constrained as specified, not yet timed on a layout | `signoff --early` on the placed database | open |
| LLR output and a priori input budgets | output delay 6.0 ns, input delay 6.7 ns | constrained as specified, not yet timed on a layout | | open |
| Register port budget | 8.0 ns each way | constrained as specified, not yet timed on a layout | | open |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns | mean insertion 5.99 ns, skew 1.78 ns at `ss_100C_1v60` (2.38 ns and 0.72 ns at `ff_n40C_1v95`), placement parasitics | `7aee29c`, run `base` clock tree (`runs/cts_base_taps2.rst`) | open: the stock tree needs seven levels over the 3.67 mm core |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | insertion at most 2.08 ns, skew at most 0.07 ns at `ss_100C_1v60`, placement parasitics | `7aee29c`, run `base` clock tree | met before routing |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | within 3.0 ns at both corners, worst 2.76 ns at `ss_100C_1v60`, on the clock-tree database | `08a4e54`, `make gray-skew` on `4_cts.odb` | met before routing |
| Outline | 1.6:1 east-west to north-south, from 46% utilization | die 3,689.20 x 2,317.44 um (1.59:1), core 3,668.96 x 2,295.68 um at 45.95% | `3f99cec`, run `base` floorplan | closed at the floorplan |
| Routing | met1 to met5, power grid on met4 and met5 | global route on met1 to met5 with no overflow (8.56 m of wire), 3 antenna nets left; detailed routing stopped after two passes with 55,397 markers, 52,242 of them met1 shorts and spacing | `7aee29c`, run `base` global and detailed route (`runs/grt_base_taps2.rst`, `runs/runs.csv`) | open |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power | not yet measured | | open |
| Four-state reset | no control output unknown after reset | 5,000 core cycles without an unknown control output | `a7eab8c`, `make reset-xcheck` | closed |
| Scan | 16 chains, lockups between clock trees, 0011 shifts through every chain | 16 chains of 509 and 510 flops, 9 lockups; the 0011 pattern shifts through every chain of the clock-tree netlist | `d84ed8f`, `make scan-shift` on `4_cts.odb` | met before routing |

## Status

The design is not signed off. The functional checks pass: `signoff run signoff/pinite_teq.toml --only lock,design,bench,coverage,mutants` gives lock, design, bench (twelve runs), coverage (99.1% of lines and 96.9% of branches) and mutants (26 of 30 and 18 of 20 caught, against 26 and 14 needed) at commit `cb636c1`. CI runs these, the flow through placement, the early sign-off checks and the floorplan and scan check on the placed database.

The layout has reached global routing. Detailed routing, GDS and the whole sign-off run are still to come, so no `runs/signoff.csv` exists yet, and every check that is known to fail or has not run stands in `signoff/pending` with its figure. The main open items are the netlist's size (5.6 times the estimate, over the size ceiling), the `clk_core` tree (5.99 ns insertion and 1.78 ns skew against 3.2 to 3.5 ns and 0.6 ns), the scan chains that start on lane-domain flops, and met1 congestion in detailed routing. RTL freeze has not been declared.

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
