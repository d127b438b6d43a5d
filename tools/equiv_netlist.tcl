# Netlist of a layout database: laypnr -exit tools/equiv_netlist.tcl, with LAYOUT_DB and LAYOUT_NETLIST set
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
