# Pinite-TEQ

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem ASIC, taken to GDS as one flat block on sky130 at 75 MHz. It aligns four diversity lanes that arrive on their own recovered clocks, runs two or three soft-interference-cancellation passes over every 256-symbol block together with the turbo decoder, and sends extrinsic LLRs to the decoder on its east edge. It holds about 38,000 cells and ten SRAM macros.

Layout picture: `runs/layout.png` (to be added with the first routed run).

## Targets and results

Every figure is at `ss_100C_1v60` with 5% OCV unless the row says otherwise. Figures that rest on the SRAM macros use their typical-only Liberty view and are estimates.

| Target | Specification | Measured |
|---|---|---|
| Clock period | 75 MHz (13.333 ns) at `ss_100C_1v60`, 5% OCV | not yet measured |
| Setup and hold | closed in `func` and `shift`, at `ss_100C_1v60` and `ff_n40C_1v95` | not yet measured |
| Lane input budget | input delay 2.0 ns min, 18.0 ns max on rising `laneN_clk` | not yet measured |
| LLR output budget | output delay 6.0 ns | not yet measured |
| A priori input budget | input delay 6.7 ns | not yet measured |
| Register port budget | 8.0 ns each way | not yet measured |
| `clk_core` tree | insertion 3.2 to 3.5 ns, skew at most 0.6 ns | not yet measured |
| Lane clock trees | insertion at most 3.0 ns, skew at most 0.5 ns | not yet measured |
| Gray-bus skew | at most 3.0 ns bit to bit, slow and fast corners | not yet measured |
| Elastic buffers | no overflow or underflow at +200 and -200 ppm with 32 symbols of skew | not yet measured |
| Throughput | one block per 790 core cycles at three iterations | not yet measured |
| Outline | 1.6:1 east-west to north-south, from 46% utilization | not yet measured |
| Routing | met1 to met5, power grid on met4 and met5 | not yet measured |
| Static IR drop | at most 3% per rail, each SRAM at 3 mW above its Liberty power | not yet measured |
| Cell count | near 38,000 at the chosen `TAPS` (first synthesis at 2, 3 and 4) | not yet measured |

## Status

Nothing is closed yet, and the design is not signed off. Every target above is open until a run measures it, and the runs are recorded in `runs/`.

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
