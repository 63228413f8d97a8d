# Extracted wires for the ECO sessions. OpenRCX keeps what it extracts in the
# database and STA does not read it from there, so a session that only ran
# extract_parasitics timed every net without wires (the ECO rounds of route-2
# read shift hold 55 ps better than sign-off). The SPEF is written and read
# back for both corners.
proc extract_wires {name} {
  global platform pnr_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $pnr_dir/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $pnr_dir/$name.spef
  }
}
