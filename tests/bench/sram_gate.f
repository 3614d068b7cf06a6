-y rtl
-y models
+libext+.sv+.v
tb/bench_activity.sv
tb/ring_player.sv
tb/cooma_eepp_tb.sv
tests/bench/sram_gate_tb.sv
