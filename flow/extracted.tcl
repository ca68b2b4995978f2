# Timing on extracted wires, for the sessions on the routed layout

# Read one extraction for each corner loaded, then the constraints again, with
# propagated clocks. A port budget counts from the register clock pin
# nearest the mean clock arrival, which the SDC picks when it is read.
# Picked before the wires were read, that pin came 8.8 ps later than
# sign-off's on the fourth closing run, and 6 shift-mode port paths at FF
# that the ECO saw above its margin missed hold at sign-off by up to 2.8 ps.
proc read_extracted {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
}

# Extract the routed layout, write its SPEF and time it. Run this after the
# database is written, since extraction drops the router's patches.
proc time_extracted {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
}
