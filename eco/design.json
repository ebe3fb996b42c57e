{
  "top": "marshwort_dpd",
  "files": [
    "build/eco/src/rtl/dpd_sync.sv",
    "build/eco/src/rtl/dpd_reset_sync.sv",
    "build/eco/src/rtl/dpd_clock_gate.sv",
    "build/eco/src/rtl/dpd_sram_256x32.sv",
    "build/eco/src/rtl/dpd_input_stage.sv",
    "build/eco/src/rtl/dpd_index.sv",
    "build/eco/src/rtl/dpd_reference_queue.sv",
    "build/eco/src/rtl/dpd_tap_engine.sv",
    "build/eco/src/rtl/dpd_update_loop.sv",
    "build/eco/src/rtl/dpd_update_engine.sv",
    "build/eco/src/rtl/dpd_tap_port.sv",
    "build/eco/src/rtl/dpd_tap.sv",
    "build/eco/src/rtl/dpd_output_buffer.sv",
    "build/eco/src/rtl/dpd_obs_fifo.sv",
    "build/eco/src/rtl/dpd_feedback_aligner.sv",
    "build/eco/src/rtl/dpd_divider.sv",
    "build/eco/src/rtl/dpd_estimator.sv",
    "build/eco/src/rtl/dpd_reg_front.sv",
    "build/eco/src/rtl/dpd_reg_file.sv",
    "build/eco/src/rtl/dpd_uplink.sv",
    "build/eco/src/rtl/marshwort_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "obs_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "reg_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "obs_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "marshwort_dpd_tb", "files": ["build/eco/src/tb/marshwort_dpd_tb.sv", "build/eco/src/tb/threshold_edge_check.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 20, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=stalls", "+test=registers",
                         "+test=tables", "+test=tables +seed=3", "+test=adapt", "+test=resets",
                         "+test=resets +seed=4", "+test=uplink",
                         "+test=threshold", "+test=threshold +seed=5", "+test=block_end"]},
  "spec": "build/eco/src/doc/spec.rst",
  "model": "model/marshwort_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/marshwort_dpd.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
