{
  "top": "csi_predictor",
  "files": [
    "rtl/csi_schedule_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x256.sv",
    "rtl/mac_unit.sv",
    "rtl/reciprocal.sv",
    "rtl/p_forget.sv",
    "rtl/p_renorm.sv",
    "rtl/mac_array.sv",
    "rtl/decoder.sv",
    "rtl/sequencer.sv",
    "rtl/history.sv",
    "rtl/state_pipeline.sv",
    "rtl/output_buffer.sv",
    "rtl/csi_predictor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csi_predictor_tb",
    "files": [
      "tb/csi_predictor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config_queue +seed=2",
      "+test=config_interlock +seed=3",
      "+test=modes +seed=4",
      "+test=links +seed=5",
      "+test=same_link +seed=6",
      "+test=constant +seed=7",
      "+test=backpressure +seed=8",
      "+test=reset +seed=9",
      "+test=reset +seed=12",
      "+test=first_beat +seed=10",
      "+test=rounding +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
