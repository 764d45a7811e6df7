# Abstract of the routed top
read_db $::env(SOURCE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT_FILE)
