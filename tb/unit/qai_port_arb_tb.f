rtl/qai_pkg.sv
rtl/qai_clock_gate.sv
tb/unit/ICGx2_ASAP7_75t_R.sv
rtl/qai_port_arb.sv
rtl/qai_port_fifo.sv
tb/unit/qai_port_arb_tb.sv
