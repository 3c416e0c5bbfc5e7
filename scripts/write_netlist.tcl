# ==============================================================
#  write_netlist.tcl   Verilog netlist of a layout database
# ==============================================================

read_db $::env(DB)
write_verilog $::env(NETLIST)
