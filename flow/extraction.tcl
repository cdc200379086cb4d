# Extraction of the routed design, in the layout tool's session
#
# The layout tool's own extraction reads about 5% more capacitance than OpenROAD's with the same
# rules (548.2 against 522.3 pF on A0's finished design), and sign-off extracts with OpenROAD.
# With ROUTED_EXTRACTION=openroad (revision C0) the routed design is written as DEF and extracted
# by OpenROAD (ROUTED_EXTRACTION_EXE) in a process of its own (flow/extract_openroad.tcl), so
# that the hold ECO and the project's own reports read the wires that sign-off reads; otherwise
# the layout tool extracts in the session, as released. Either way one nominal SPEF file is written, which corner_spef
# (flow/corner_rc.tcl) scales per corner.

proc extract_routed {spef} {
  if {[info exists ::env(ROUTED_EXTRACTION)] && $::env(ROUTED_EXTRACTION) eq "openroad"} {
    set def [file rootname $spef]_extraction.def
    write_def $def
    file delete -force $spef
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(ROUTED_EXTRACTION_EXE) -no_splash -no_init -exit \
      flow/extract_openroad.tcl >@ stdout 2>@ stderr
    if {![file exists $spef] || [file size $spef] == 0} {
      error "extract_routed: OpenROAD wrote no $spef"
    }
    file delete $def
    puts "extract_routed: $spef extracted by OpenROAD from the session's DEF"
    return
  }
  if {[info exists ::env(ROUTED_EXTRACTION)] && $::env(ROUTED_EXTRACTION) ne ""} {
    error "extract_routed: ROUTED_EXTRACTION is '$::env(ROUTED_EXTRACTION)', not openroad or empty"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# How the routed wires were extracted, for the reports' headings
proc routed_extraction_name {} {
  if {[info exists ::env(ROUTED_EXTRACTION)] && $::env(ROUTED_EXTRACTION) eq "openroad"} {
    return "extracted wires (OpenROAD)"
  }
  return "extracted wires"
}
