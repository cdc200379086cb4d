# Wires by corner: the wire model of estimates and the extracted parasitics, scaled per corner
#
# Sign-off times the slow corner with maximum RC and the fast corner with minimum RC. The
# platform's extraction rules hold one nominal model, and sign-off takes maximum and minimum RC
# as the nominal capacitance times 1.12 and 0.88, resistance unchanged; it writes each corner's
# SPEF file from one nominal extraction, with the file's capacitance unit scaled. A revision
# that sets CORNER_RC (corner names and capacitance factors in pairs, such as
# "slow 1.12 fast 0.88") times and repairs on the same wires: the estimates of placement, tree
# and global routing take the platform's layer and wire values with the capacitance scaled for
# the corner that a repair or report serves, and each corner reads a scaled copy of the
# extraction. Without CORNER_RC every corner keeps the nominal model, and nothing here changes
# a session.

# Capacitance factor of a corner, 1.0 where CORNER_RC is not set or does not name it
proc corner_rc_factor {corner} {
  if {![info exists ::env(CORNER_RC)] || $::env(CORNER_RC) eq ""} {
    return 1.0
  }
  set factors $::env(CORNER_RC)
  if {[llength $factors] % 2} {
    error "CORNER_RC must hold corner names and factors in pairs: $factors"
  }
  if {[dict exists $factors $corner]} {
    return [dict get $factors $corner]
  }
  return 1.0
}

proc corner_rc_set {} {
  return [expr {[info exists ::env(CORNER_RC)] && $::env(CORNER_RC) ne ""}]
}

# The platform's set_layer_rc and set_wire_rc lines with the capacitance scaled for one corner,
# in place of the nominal values of the platform's own setRC.tcl. They are set for every corner
# of the session, not with -corner: the layout tool's estimates on global routes take values
# given with -corner far off the extraction (on C0's tree of release 1.2, a capacitance 1% above
# nominal for the slow corner alone put the worst setup slack on global routes from +0.156 to
# -0.415 ns, while 12% for all corners put it at +0.087 ns, and sign-off read that path at
# +0.299 ns with maximum RC on the finished design). A session with two corners therefore takes
# the slow corner's wires for setup repair and the fast corner's for hold repair, and reports
# each corner on its own wires (corner_rc_estimate).
proc apply_corner_rc {corner} {
  if {![corner_rc_set]} {
    return
  }
  set factor [corner_rc_factor $corner]
  set input [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $input] "\n"]
  close $input
  set applied 0
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} continue
    set words [lrange $line 0 end]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $factor}]
    }
    {*}$words
    incr applied
  }
  if {$applied == 0} {
    error "apply_corner_rc: no set_layer_rc or set_wire_rc line in the platform's setRC.tcl"
  }
  puts [format "wires of corner %s: the platform's %d layer and wire values with capacitance times %.3f" \
    $corner $applied $factor]
}

# The wires of one corner and estimates on them (-placement or -global_routing), where
# CORNER_RC is set; without it the session's estimates stay as they are.
proc corner_rc_estimate {corner kind} {
  if {![corner_rc_set]} {
    return
  }
  apply_corner_rc $corner
  estimate_parasitics $kind
}

# A copy of a nominal SPEF file for one corner, with the capacitance unit scaled as sign-off
# scales it; the nominal file itself where the factor is 1. The unit line must be found once.
proc corner_spef {nominal corner} {
  set factor [corner_rc_factor $corner]
  if {$factor == 1.0} {
    return $nominal
  }
  set scaled [file rootname $nominal]_$corner.spef
  set count [exec grep -c {^\*C_UNIT 1 PF$} $nominal]
  if {$count != 1} {
    error "corner_spef: $nominal has $count lines '*C_UNIT 1 PF', not one"
  }
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $nominal > $scaled
  if {[exec grep -c "^\\*C_UNIT $factor PF\$" $scaled] != 1} {
    error "corner_spef: $scaled lacks its scaled unit line"
  }
  return $scaled
}

# Reads a nominal SPEF file into each corner, scaled for it; with no corner names, into the
# session's only corner, scaled for the corner given as the second argument.
proc read_corner_spef {nominal corners {single ""}} {
  if {[llength $corners] == 0} {
    read_spef [corner_spef $nominal $single]
    return
  }
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $nominal $corner]
  }
}
