{
  "top": "pso_slice",
  "files": [
    "rtl/pso_pkg.sv",
    "rtl/pso_clock_gate.sv",
    "rtl/pso_sram_256x128.sv",
    "rtl/pso_slice.sv",
    "rtl/pso_slice_aligner.sv",
    "rtl/pso_slice_filter.sv",
    "rtl/pso_slice_flush.sv",
    "rtl/pso_slice_frame_set.sv",
    "rtl/pso_slice_horizontal_filter.sv",
    "rtl/pso_slice_input.sv",
    "rtl/pso_slice_line_store.sv",
    "rtl/pso_slice_output.sv",
    "rtl/pso_slice_predict.sv",
    "rtl/pso_slice_row_taps.sv",
    "rtl/pso_slice_vertical_filter.sv",
    "rtl/pso_slice_word_assembly.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pso_tb",
    "files": [
      "rtl/pso_reset_sync.sv",
      "rtl/pso_sram_256x64.sv",
      "rtl/pso_stress.sv",
      "rtl/pso_stress_bank.sv",
      "rtl/pso_stress_block_sum.sv",
      "rtl/pso_stress_burst.sv",
      "rtl/pso_stress_lane.sv",
      "rtl/pso_stress_merge.sv",
      "rtl/pso_stress_pwl.sv",
      "rtl/pso_stress_queue.sv",
      "rtl/pso_stress_regs.sv",
      "rtl/pso_sync.sv",
      "rtl/pso_top.sv",
      "rtl/pso_top_broadcast.sv",
      "rtl/pso_top_coef_gen.sv",
      "rtl/pso_top_config.sv",
      "rtl/pso_top_message.sv",
      "rtl/pso_top_regfile.sv",
      "rtl/pso_top_reset.sv",
      "rtl/pso_top_ring_node.sv",
      "rtl/pso_top_sequencer.sv",
      "rtl/pso_top_wear_tap.sv",
      "rtl/pso_top_write_fifo.sv",
      "tb/pso_tb_ref.sv",
      "tb/pso_tb_video.sv",
      "tb/pso_tb_axi.sv",
      "tb/pso_tb_ring.sv",
      "tb/pso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=orbit",
      "+test=blanking",
      "+test=merge",
      "+test=errors",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=reset_blank",
      "+test=cut_rows",
      "+test=model"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/pso_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pso_slice.cfg.tcl",
    "sdc": [
      "constraints/pso_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
