# a level's routed netlist with its tap, filler and decap cells, for layout-versus-schematic at the chip
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST)
