# Tap, filler and decap cells have no logic, so the netlist leaves them out.
read_db $::env(RIM_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RIM_OUT)
