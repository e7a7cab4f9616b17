rtl/qai_pkg.sv
rtl/qai_clock_gate.sv
rtl/qai_plane_ram.sv
rtl/qai_payload_ram.sv
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeregfile_64x64.v
rtl/qai_pipe_ctrl.sv
rtl/qai_delay_line.sv
rtl/qai_csa_tree.sv
rtl/qai_mul_csa.sv
rtl/qai_slice_queue.sv
rtl/qai_window_order.sv
rtl/qai_merge_window.sv
rtl/qai_sequencer.sv
rtl/qai_plane_store.sv
rtl/qai_pixel_pos.sv
rtl/qai_plane_eval.sv
rtl/qai_recip_table.sv
rtl/qai_recip.sv
rtl/qai_w_store.sv
rtl/qai_persp_mul.sv
rtl/qai_deriv.sv
rtl/qai_out_stage.sv
rtl/qai_slice.sv
tb/unit/ICGx2_ASAP7_75t_R.sv
tb/unit/qai_slice_tb.sv
