{
  "top": "fxe",
  "files": [
    "build/lp/src/rtl/fxe_pkg.sv",
    "build/lp/src/rtl/fxe_synchronizer.sv",
    "build/lp/src/rtl/fxe_reset_synchronizer.sv",
    "build/lp/src/rtl/fxe_clock_gate.sv",
    "build/lp/src/rtl/fxe_sram.sv",
    "build/lp/src/rtl/fxe_config_ring.sv",
    "build/lp/src/rtl/fxe_tile_loader.sv",
    "build/lp/src/rtl/fxe_pixel_dispatcher.sv",
    "build/lp/src/rtl/fxe_search_lane.sv",
    "build/lp/src/rtl/fxe_fill_selector.sv",
    "build/lp/src/rtl/fxe_output_packer.sv",
    "build/lp/src/rtl/fxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fxe_tb",
    "files": [
      "build/lp/src/tb/fakeram_256x64.v",
      "build/lp/src/tb/fxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases",
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=random +seed=1",
      "+test=long_stalls +case=random +seed=2",
      "+test=slow_reader,release_in_stall,eye_after_stall +case=random +seed=7",
      "+test=core_reset,reset_in_answer,reset_defaults +case=reset +seed=3",
      "+test=ring_reset,reset_segment,ring_release_update,default_frame +case=reset +seed=4",
      "+test=config,update_with_shift,update_at_frame_start,phase_192 +case=config",
      "+test=restart,held_restart_update +case=restart +seed=5 +part_cases=build/lp/src/tests/cases/",
      "+test=edges,edge_flag +case=edges",
      "+test=fill +case=fill",
      "+test=window +case=window",
      "+test=stalls +case=window +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/model/fxe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp/setup.tcl",
    "sdc": [
      "constraints/fxe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
