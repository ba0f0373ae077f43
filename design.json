{
  "top": "grebe_bf",
  "files": [
    "rtl/grebe_pkg.sv",
    "rtl/grebe_clock_gate.sv",
    "rtl/grebe_reset_check.sv",
    "rtl/grebe_sram.sv",
    "rtl/tile/grebe_aligner.sv",
    "rtl/tile/grebe_apodizer.sv",
    "rtl/tile/grebe_delay_generator.sv",
    "rtl/tile/grebe_lane.sv",
    "rtl/tile/grebe_partial_sender.sv",
    "rtl/tile/grebe_ring_node.sv",
    "rtl/tile/grebe_tile.sv",
    "rtl/top/grebe_bf.sv",
    "rtl/top/grebe_block_fifo.sv",
    "rtl/top/grebe_config_injector.sv",
    "rtl/top/grebe_frame_sequencer.sv",
    "rtl/top/grebe_input_stage.sv",
    "rtl/top/grebe_memory_port.sv",
    "rtl/top/grebe_output_stage.sv",
    "rtl/top/grebe_reset_pipeline.sv",
    "rtl/top/grebe_ring_stage.sv",
    "rtl/top/grebe_sum_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "grebe_bf_tb",
    "files": [
      "tb/grebe_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +frame_limit=400",
      "+case=stalls +gap=30 +stall=40 +seed=3",
      "+case=config_midstream +frame_limit=400",
      "+case=commit_order",
      "+case=commit_order +stall=92 +seed=7",
      "+case=reset_midframe",
      "+case=reset_midframe +gap=20 +stall=93 +seed=5",
      "+case=errors",
      "+case=delays",
      "+case=random +gap=25 +stall=25 +seed=11",
      "+case=random +gap=50 +stall=10 +seed=12",
      "+case=random +gap=5 +stall=90 +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/grebe_model.py",
  "macros": [
    "fakeram7_64x256",
    "grebe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/grebe_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
