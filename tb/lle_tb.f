+incdir+tb
tb/lle_tb_pkg.sv
tb/lle_engine.sv
tb/lle_host.sv
tb/lle_tb.sv
