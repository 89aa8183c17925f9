# Netlist for activity

read_db $::env(MEASURE_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(MEASURE_NETLIST)
puts "power: wrote $::env(MEASURE_NETLIST)"
