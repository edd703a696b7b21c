{
  "top": "comp_engine",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/ring_slave.sv",
    "rtl/reg_file.sv",
    "rtl/frame_seq.sv",
    "rtl/gain_lane.sv",
    "rtl/gain_apply.sv",
    "rtl/gain_fetch.sv",
    "rtl/current_lane.sv",
    "rtl/current_est.sv",
    "rtl/load_accum.sv",
    "rtl/aging_update.sv",
    "rtl/ir_model.sv",
    "rtl/mem_ports.sv",
    "rtl/comp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "comp_engine_tb",
    "files": ["model/comp_engine_model.sv", "tb/comp_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=regs", "+test=resets +seed=1", "+test=reset_sweep",
                 "+test=blanking", "+test=malformed", "+test=aging"]
  },
  "spec": "doc/plan.rst",
  "model": "model/comp_engine_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/comp_engine.sdc"]},
  "goal": {"figure": "throughput_mpix_s", "claimed": 150.0},
  "lineage": {"kind": "own", "documents": []}
}
