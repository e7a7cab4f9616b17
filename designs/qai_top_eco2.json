{
  "top": "qai_top",
  "files": [
    "build/eco2/src/rtl/qai_pkg.sv",
    "build/eco2/src/rtl/qai_clock_gate.sv",
    "build/eco2/src/rtl/qai_csa_tree.sv",
    "build/eco2/src/rtl/qai_delay_line.sv",
    "build/eco2/src/rtl/qai_deriv.sv",
    "build/eco2/src/rtl/qai_merge_window.sv",
    "build/eco2/src/rtl/qai_mul_csa.sv",
    "build/eco2/src/rtl/qai_out_stage.sv",
    "build/eco2/src/rtl/qai_payload_ram.sv",
    "build/eco2/src/rtl/qai_persp_mul.sv",
    "build/eco2/src/rtl/qai_pipe_ctrl.sv",
    "build/eco2/src/rtl/qai_pixel_pos.sv",
    "build/eco2/src/rtl/qai_plane_bcast.sv",
    "build/eco2/src/rtl/qai_plane_eval.sv",
    "build/eco2/src/rtl/qai_plane_ram.sv",
    "build/eco2/src/rtl/qai_plane_store.sv",
    "build/eco2/src/rtl/qai_port_arb.sv",
    "build/eco2/src/rtl/qai_port_fifo.sv",
    "build/eco2/src/rtl/qai_recip.sv",
    "build/eco2/src/rtl/qai_recip_table.sv",
    "build/eco2/src/rtl/qai_regs.sv",
    "build/eco2/src/rtl/qai_reset_sync.sv",
    "build/eco2/src/rtl/qai_reset_tree.sv",
    "build/eco2/src/rtl/qai_ring_node.sv",
    "build/eco2/src/rtl/qai_sequencer.sv",
    "build/eco2/src/rtl/qai_slice.sv",
    "build/eco2/src/rtl/qai_slice_queue.sv",
    "build/eco2/src/rtl/qai_slot_tracker.sv",
    "build/eco2/src/rtl/qai_steer.sv",
    "build/eco2/src/rtl/qai_sync.sv",
    "build/eco2/src/rtl/qai_tex_pass.sv",
    "build/eco2/src/rtl/qai_top.sv",
    "build/eco2/src/rtl/qai_w_store.sv",
    "build/eco2/src/rtl/qai_window_order.sv"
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
      "build/eco2/src/tb/qai_tb_fp32.sv",
      "build/eco2/src/tb/qai_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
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
      "+test=registers,ddy_register,ddy_pending,ddy_switch,ddy_values,ddy_reset +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/qai_model.py",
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
