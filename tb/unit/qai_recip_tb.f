rtl/qai_pkg.sv
rtl/qai_clock_gate.sv
rtl/qai_pipe_ctrl.sv
rtl/qai_delay_line.sv
rtl/qai_csa_tree.sv
rtl/qai_mul_csa.sv
rtl/qai_recip_table.sv
rtl/qai_recip.sv
tb/unit/ICGx2_ASAP7_75t_R.sv
tb/unit/qai_recip_tb.sv
