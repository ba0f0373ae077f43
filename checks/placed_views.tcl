read_db $::env(DATABASE)
write_def $::env(DEF_OUT)
write_verilog $::env(VERILOG_OUT)
