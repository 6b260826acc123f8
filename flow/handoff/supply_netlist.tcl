# Netlist with the supply pins of every instance joined, for power checks
read_db $::env(NETLIST_ODB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
