# ASAP7 has one set of extraction rules, so every corner gets the same wires. Each corner is still
# extracted in its own session, so that a kit with rules by corner needs only the rules file.
read_db $::env(RIM_ODB)
extract_parasitics -ext_model_file $::env(RIM_RULES)
write_spef $::env(RIM_OUT)
