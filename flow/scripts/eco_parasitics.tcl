# Extracted parasitics of the ECO's database, one SPEF a corner
read_db $::env(ECO_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Scaled as sign-off scales the nominal capacitance
set applied 1.0
foreach {corner scale} $::env(EXTRACTION_SCALE) {
  adjust_rc -cc_factor [expr {$scale / $applied}] -gndc_factor [expr {$scale / $applied}]
  set applied $scale
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
