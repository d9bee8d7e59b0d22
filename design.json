{
  "top": "pinite_teq",
  "files": [
    "rtl/pinite_teq_pkg.sv",
    "rtl/block_assembler.sv",
    "rtl/sram_512x32.sv",
    "rtl/block_buffer.sv",
    "rtl/channel_estimator.sv",
    "rtl/sic_equalizer.sv",
    "rtl/branch_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/combiner.sv",
    "rtl/reciprocal.sv",
    "rtl/energy_unit.sv",
    "rtl/gain_unit.sv",
    "rtl/sync_2ff.sv",
    "rtl/lane_fifo.sv",
    "rtl/pass_engine.sv",
    "rtl/soft_demapper.sv",
    "rtl/pass_core.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_level_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_writer.sv",
    "rtl/soft_mapper.sv",
    "rtl/sram_256x32.sv",
    "rtl/pinite_teq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "lane0_clk",
      "period_ns": 41.658,
      "target_ns": 41.658
    },
    {
      "port": "lane1_clk",
      "period_ns": 41.658,
      "target_ns": 41.658
    },
    {
      "port": "lane2_clk",
      "period_ns": 41.658,
      "target_ns": 41.658
    },
    {
      "port": "lane3_clk",
      "period_ns": 41.658,
      "target_ns": 41.658
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pinite_teq_tb",
    "files": [
      "tb/pinite_teq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=assembler",
      "+test=qam16",
      "+test=workload",
      "+test=workload_slow",
      "+test=throughput",
      "+test=resets",
      "+test=reset_sweep",
      "+test=registers +capture",
      "+test=stop",
      "+test=config",
      "+test=lanes",
      "+test=phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pinite_teq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/pinite_teq_func.sdc",
      "flow/constraints/pinite_teq_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
