// RTL names of the copy assertion. A netlist run finds its own version first through +incdir.
`define QAI_DDY_BINDING "the RTL"
`define QAI_DDY_STAGES $bits(dut.ddy_copy_q)
`define QAI_DDY_COPY dut.ddy_copy_q
`define QAI_DDY_ACTIVE dut.u_steer.ddy_active_q
`define QAI_DDY_IDLE dut.u_steer.idle_q
`define QAI_DDY_PUSH {dut.u_arb3.out_valid & dut.u_port3.rst_n_q, dut.u_arb2.out_valid & dut.u_port2.rst_n_q, \
                      dut.u_arb1.out_valid & dut.u_port1.rst_n_q, dut.u_arb0.out_valid & dut.u_port0.rst_n_q}
