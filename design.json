{
  "top": "terrace_dft",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/bank_memory.sv",
    "rtl/weight_memory.sv",
    "rtl/weight_divider.sv",
    "rtl/equalizer.sv",
    "rtl/readout_buffer.sv",
    "rtl/carrier_output.sv",
    "rtl/link_output.sv",
    "rtl/register_file.sv",
    "rtl/twiddle_engine.sv",
    "rtl/wide_butterfly.sv",
    "rtl/narrow_butterfly.sv",
    "rtl/radix_unit.sv",
    "rtl/input_mapper.sv",
    "rtl/bank_scheduler.sv",
    "rtl/read_crossbar.sv",
    "rtl/write_crossbar.sv",
    "rtl/transform_control.sv",
    "rtl/terrace_dft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "terrace_dft_tb",
    "files": [
      "tb/terrace_dft_tb_pkg.sv",
      "tb/terrace_dft_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=3",
      "+test=taps +seed=1",
      "+test=fullscale,rounding +seed=1",
      "+test=drops +seed=1",
      "+test=config +seed=1",
      "+test=registers +seed=5",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=both_resets +seed=7",
      "+test=config_sweep +seed=1",
      "+test=status_sweep +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/terrace_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/terrace_dft_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
