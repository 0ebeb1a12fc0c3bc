# Run by OpenROAD from extract_for_timing: the saved stage read from its DEF and
# extracted as sign-off extracts it
if {[catch {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)

  # The technology LEF gives the cut layers no resistance, so the kit's via values
  # are set on them, as sign-off does before its extraction
  foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "Error: $message"
  exit 1
}
