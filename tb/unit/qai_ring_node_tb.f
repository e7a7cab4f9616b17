rtl/qai_pkg.sv
rtl/qai_sync.sv
rtl/qai_ring_node.sv
rtl/qai_regs.sv
tb/unit/qai_ring_node_tb.sv
