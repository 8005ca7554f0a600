tb/nacre_tb_pkg.sv
tb/nacre_tb_sink.sv
tb/nacre_tb.sv
