# Tile power grid: the kit's rails with straps up to Metal4 only
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The Metal4 straps are the supply pins. Their width, pair spacing, pitch and
# offset are those of the kit's TopMetal1 straps, so that the top can lay its
# own straps straight over them.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.2 -pitch 75.6 -spacing 1.64 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}

# Link edge
# The straps end just past the core's top rail, short of the north edge, so
# that the band in front of the link pins is free for the top's wires. pdngen
# cuts them at a Metal4 obstruction that stands over the band while it runs.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set band [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
  [$die xMin] [expr {[[$block getCoreArea] yMax] + $dbu}] [$die xMax] [$die yMax]]

pdngen

odb::dbObstruction_destroy $band
