# M8 and M9 carry supply only and have no resistance in the platform; the extraction rules give these.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
