# Extracted parasitics of a routed level at the slow, typical and fast corners
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(THREADS)

read_db $::env(SOURCE_ODB)

# One extraction with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal $out_dir/$design.typ.spef.raw
write_spef $nominal

# Corner files
# Sign-off extracts once and scales every capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, through the C_UNIT of the header. We write
# the corners the same way, so that these files equal what sign-off reads.
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "the extracted SPEF has $count lines '*C_UNIT 1 PF', not one"
  }
  set channel [open $out_dir/${design}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  puts "INFO wrote $out_dir/${design}_$corner.spef with C_UNIT $scale PF"
}
