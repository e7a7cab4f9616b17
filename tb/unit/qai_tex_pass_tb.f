rtl/qai_tex_pass.sv
tb/unit/qai_tex_pass_tb.sv
