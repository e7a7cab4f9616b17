{
  "top": "qai_top",
  "files": [
    "rtl/qai_pkg.sv",
    "rtl/qai_clock_gate.sv",
    "rtl/qai_csa_tree.sv",
    "rtl/qai_delay_line.sv",
    "rtl/qai_deriv.sv",
    "rtl/qai_merge_window.sv",
    "rtl/qai_mul_csa.sv",
    "rtl/qai_out_stage.sv",
    "rtl/qai_payload_ram.sv",
    "rtl/qai_persp_mul.sv",
    "rtl/qai_pipe_ctrl.sv",
    "rtl/qai_pixel_pos.sv",
    "rtl/qai_plane_bcast.sv",
    "rtl/qai_plane_eval.sv",
    "rtl/qai_plane_ram.sv",
    "rtl/qai_plane_store.sv",
    "rtl/qai_port_arb.sv",
    "rtl/qai_port_fifo.sv",
    "rtl/qai_recip.sv",
    "rtl/qai_recip_table.sv",
    "rtl/qai_regs.sv",
    "rtl/qai_reset_sync.sv",
    "rtl/qai_reset_tree.sv",
    "rtl/qai_ring_node.sv",
    "rtl/qai_sequencer.sv",
    "rtl/qai_slice.sv",
    "rtl/qai_slice_queue.sv",
    "rtl/qai_slot_tracker.sv",
    "rtl/qai_steer.sv",
    "rtl/qai_sync.sv",
    "rtl/qai_tex_pass.sv",
    "rtl/qai_top.sv",
    "rtl/qai_w_store.sv",
    "rtl/qai_window_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qai_tb",
    "files": [
      "tb/qai_tb_fp32.sv",
      "tb/qai_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=sustain_n7",
      "+test=sustain_n0",
      "+test=clustered",
      "+test=sender_ahead",
      "+test=folds",
      "+test=one_slice",
      "+test=slot_reuse",
      "+test=backpressure",
      "+test=resets",
      "+test=short_reset",
      "+test=registers,ddy_register,ddy_pending,ddy_switch,ddy_values,ddy_reset,tile_held_port"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qai_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "qai_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qai_top/config.mk",
    "sdc": [
      "constraints/qai_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quad_attrs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GPUs: Applications of Computer Arithmetic in 3D Graphics"
    ]
  }
}