read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DIR)/vtt.def
write_verilog $::env(VIEW_DIR)/vtt.v
