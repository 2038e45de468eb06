# Extraction of a routed level as sign-off does it: OpenRCX with the
# platform's rules, and the technology's cut layers given the resistances
# (in ohms) that the platform's setRC.tcl gives its estimates. The database
# must be saved first, since extraction drops the router's patches.
proc extract_routed {spef} {
  global platform_dir
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef

  # The timer reads them back, since the extraction's own annotation
  # doesn't reach the corners defined for timing
  read_spef $spef
}
