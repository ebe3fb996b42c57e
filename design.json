{
  "top": "marshwort_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x32.sv",
    "rtl/dpd_input_stage.sv",
    "rtl/dpd_index.sv",
    "rtl/dpd_reference_queue.sv",
    "rtl/dpd_tap_engine.sv",
    "rtl/dpd_update_loop.sv",
    "rtl/dpd_update_engine.sv",
    "rtl/dpd_tap_port.sv",
    "rtl/dpd_tap.sv",
    "rtl/dpd_output_buffer.sv",
    "rtl/dpd_obs_fifo.sv",
    "rtl/dpd_feedback_aligner.sv",
    "rtl/dpd_divider.sv",
    "rtl/dpd_estimator.sv",
    "rtl/dpd_reg_front.sv",
    "rtl/dpd_reg_file.sv",
    "rtl/dpd_uplink.sv",
    "rtl/marshwort_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "obs_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "obs_rst_n",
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
    "top": "marshwort_dpd_tb",
    "files": [
      "tb/marshwort_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=tables",
      "+test=tables +seed=3",
      "+test=adapt",
      "+test=resets",
      "+test=resets +seed=4",
      "+test=uplink",
      "+test=block_end",
      "+test=block_end +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/marshwort_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/marshwort_dpd.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
