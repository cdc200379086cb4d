# Port slacks of a build's timing models, each timed as an instance in a wrapper, against sign-off's
#
# PORT_SLACK_STEP selects the session:
#   ports  (layout tool) one corner's port constraints for the wrapper, from the views' func SDC
#          and SPEF on the final database, and the netlist's own port slacks with them
#   model  (sta) one corner's timing model in the wrapper, with those constraints
#   table  (tclsh) worst port slacks of every model against sign-off's, as a table

set step $::env(PORT_SLACK_STEP)

# Slack of a port, empty where no path is timed to or from it
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return [format %.4f $slack]
}

# Setup and hold slack of each port that has a port delay and no constant on it
proc write_port_slacks {file names} {
  set output [open $file w]
  foreach name $names {
    set port [get_ports $name]
    set direction [get_property $port direction]
    puts $output [join [list $name $direction [port_slack $port max] [port_slack $port min]] "\t"]
  }
  close $output
}

# Port constraints moved to the clock port
# The view SDC counts each port delay from the clock arrival at a reference register pin. The
# wrapper has no such pin, so each delay is moved by that pin's arrival at this corner: an input
# arrives that much later and an output is needed that much later. Every delay takes the late
# arrival for setup (-max) and the early one for hold (-min), as sign-off's timer takes them.
# Note that the layout tool takes the opposite arrival on the capture side of an output check,
# less the common clock path's pessimism, so its netlist slacks on the view SDC read below
# sign-off's at the outputs. Path exceptions name the block's own cells and are left out.
# The derates stay: the model's clock-to-output arcs are written without them and take them at
# the instance like any cell's, while its setup and hold arcs already hold the block's derated paths.
if {$step eq "ports"} {
  set corner $::env(PORT_CORNER)
  set views $::env(PORT_VIEWS)
  set work $::env(PORT_WORK)
  set label $::env(PORT_LABEL)
  foreach lib $::env(PORT_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/final.odb
  read_spef $views/ffe_$corner.spef
  read_sdc $views/ffe_func.sdc

  # Whole commands of the view SDC, continuation lines joined
  set input [open $views/ffe_func.sdc]
  set text [regsub -all {\\\n\s*} [read $input] { }]
  close $input

  set arrivals {}
  set kept {}
  set moved 0
  set timed {}
  set constant {}
  foreach line [split $text "\n"] {
    set command [lindex [split [string trim $line]] 0]
    if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load}} {
      lappend kept $line
      if {$command eq "set_case_analysis" && [regexp {\[get_ports \{(\S+)\}\]} $line -> name]} {
        dict set constant $name 1
      }
      continue
    }
    if {$command ni {set_input_delay set_output_delay}} {
      continue
    }
    set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$}
    if {![regexp $pattern $line -> command delay clock side pin ports]} {
      error "port delay without a reference pin, or in another form: $line"
    }
    if {![dict exists $arrivals $pin]} {
      with_output_to_variable report {report_arrival -digits 6 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "no rising arrival of $clock at $pin: $report"
      }
      dict set arrivals $pin [list $early $late]
      puts "reference pin $pin, $clock at $corner: early $early ns, late $late ns"
    }
    lassign [dict get $arrivals $pin] early late
    set shift [expr {$side eq "max" ? $late : $early}]
    if {$command eq "set_output_delay"} {
      set shift [expr {-$shift}]
    }
    lappend kept [format "%s %.6f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command [expr {$delay + $shift}] $clock $side $ports]
    incr moved
    regexp {\{(\S+)\}} $ports -> name
    dict set timed $name 1
  }
  if {$moved == 0} {
    error "no port delay in $views/ffe_func.sdc"
  }

  # Ports under case analysis are constants, and are left out of the slacks below.
  set timed [dict keys [dict remove $timed {*}[dict keys $constant]]]
  set output [open $work/${label}_$corner.sdc w]
  puts $output [join $kept "\n"]
  close $output
  puts "$moved port delays moved to the clock port in $work/${label}_$corner.sdc"

  set output [open $work/${label}_ports.txt w]
  puts $output [join $timed "\n"]
  close $output
  write_port_slacks $work/${label}_${corner}_netlist.tsv $timed

  # Wrapper: the netlist's ports, and the block as one instance
  set input [open $views/ffe.v]
  set netlist [read $input 100000]
  close $input
  if {![regexp {module ffe \(([^;]*)\);} $netlist -> port_list]} {
    error "no module header in $views/ffe.v"
  }
  set names [regsub -all {\s+} $port_list {}]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $netlist]
  set connections [lmap name [split $names ,] { format ".%s(%s)" $name $name }]
  set output [open $work/ffe_wrapper.v w]
  puts $output "module ffe_wrapper ($names);"
  puts $output [join [lmap declaration $declarations { string trim $declaration }] "\n"]
  puts $output "ffe u_ffe ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
}

# One timing model in the wrapper
if {$step eq "model"} {
  set corner $::env(PORT_CORNER)
  set work $::env(PORT_WORK)
  set label $::env(PORT_LABEL)
  foreach lib $::env(PORT_CELL_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(PORT_VIEWS)/ffe_$corner.lib
  read_verilog $work/ffe_wrapper.v
  link_design ffe_wrapper
  read_sdc -echo $work/${label}_$corner.sdc
  check_setup -unconstrained_endpoints
  set input [open $work/${label}_ports.txt]
  set timed [split [string trim [read $input]] "\n"]
  close $input
  write_port_slacks $work/${label}_${corner}_model.tsv $timed

  # Every port that the netlist times must be timed through the model too
  set untimed {}
  foreach name $timed {
    set port [get_ports $name]
    if {[port_slack $port max] eq "" || [port_slack $port min] eq ""} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    error "[llength $untimed] ports without a setup or hold path through the model: [lrange $untimed 0 9]"
  }
  puts "port slacks in $work/${label}_${corner}_model.tsv"
}

# Table of the worst port slacks
# PORT_SLACK_COLUMNS lists label, session (model or netlist) and title of each column of ours.
# Each entry of PORT_SLACK_BUILDS is REVISION=SIGN_OFF_FOLDER=WORK_FOLDER. Sign-off's figure is the
# worst slack of the endpoints whose worst path starts at one of the ports (inputs) or ends at
# one (outputs), since its sta.tsv gives one path an endpoint. The inputs get one row a check, and
# the outputs a row for each kind, named by the port's prefix (dfe_, reg_, scan_).
if {$step eq "table"} {
  set corner_folders {slow slow_1p08V_125C fast fast_1p32V_m40C}
  set signoff_types {input,max setup input,min hold output,max {output setup} output,min {output hold}}
  # Largest difference between a timing model's worst port slack and sign-off's, in ns
  set tolerance [expr {[info exists ::env(PORT_SLACK_TOLERANCE)] ? $::env(PORT_SLACK_TOLERANCE) : 0.010}]
  set disagreements {}
  set compared 0

  proc read_lines {file} {
    if {![file exists $file]} {
      error "missing: $file"
    }
    set input [open $file]
    set lines [split [string trim [read $input]] "\n"]
    close $input
    return $lines
  }

  # {slack port} of the worst port of a direction whose name matches a pattern
  proc worst_ours {file direction pattern side} {
    set worst {}
    foreach line [read_lines $file] {
      lassign [split $line "\t"] port port_direction setup hold
      set slack [expr {$side eq "max" ? $setup : $hold}]
      if {$port_direction ne $direction || $slack eq "" || ![string match $pattern $port]} continue
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $port]
      }
    }
    return $worst
  }

  proc worst_signoff {file ports direction pattern type side} {
    set worst {}
    foreach line [read_lines $file] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side || [lindex $fields 2] ne $type} continue
      set port [lindex $fields [expr {$direction eq "input" ? 6 : 5}]]
      if {![dict exists $ports $port] || ![string match $pattern $port]} continue
      set slack [lindex $fields 4]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $port]
      }
    }
    return $worst
  }

  proc cell {worst what} {
    if {![llength $worst]} {
      error "no timed port: $what"
    }
    lassign $worst slack port
    return [format "%+.3f (``%s``)" $slack $port]
  }

  puts ".. list-table::"
  puts "   :header-rows: 1"
  puts ""
  puts "   * - revision"
  puts "     - ports, check"
  foreach {label session title} $::env(PORT_SLACK_COLUMNS) {
    puts "     - $title"
  }
  puts "     - sign-off"
  foreach entry $::env(PORT_SLACK_BUILDS) {
    lassign [split $entry =] revision signoff work
    set ports {}
    foreach {label session title} $::env(PORT_SLACK_COLUMNS) {
      foreach port [read_lines $work/${label}_ports.txt] {
        dict set ports $port 1
      }
    }

    # Output kinds
    set kinds {}
    lassign $::env(PORT_SLACK_COLUMNS) label session
    foreach line [read_lines $work/${label}_slow_$session.tsv] {
      lassign [split $line "\t"] port port_direction
      if {$port_direction eq "output" && [regexp {^[A-Za-z0-9]+_} $port prefix]} {
        dict set kinds $prefix 1
      }
    }
    set rows {}
    foreach {check corner side} {setup slow max hold fast min} {
      lappend rows input * $check $corner $side
      foreach prefix [lsort [dict keys $kinds]] {
        lappend rows output $prefix* $check $corner $side
      }
    }

    foreach {direction pattern check corner side} $rows {
      puts "   * - $revision"
      if {$pattern eq "*"} {
        puts "     - $direction, $check at $corner"
      } else {
        puts "     - $direction ``$pattern``, $check at $corner"
      }
      set tsv $signoff/timing/func/[dict get $corner_folders $corner]/sta.tsv
      set signoff_worst [worst_signoff $tsv $ports $direction $pattern [dict get $signoff_types $direction,$side] $side]
      foreach {label session title} $::env(PORT_SLACK_COLUMNS) {
        set file $work/${label}_${corner}_$session.tsv
        set ours [worst_ours $file $direction $pattern $side]
        puts "     - [cell $ours $file]"
        # The views' own timing model must agree with sign-off
        if {$label eq "views" && $session eq "model" && [llength $signoff_worst]} {
          set gap [expr {abs([lindex $ours 0] - [lindex $signoff_worst 0])}]
          if {$gap > $tolerance} {
            lappend disagreements [format "%s %s %s %s at %s: model %+.3f, sign-off %+.3f, %.3f ns apart" \
              $revision $direction $pattern $check $corner [lindex $ours 0] [lindex $signoff_worst 0] $gap]
          }
          incr compared
        }
      }
      puts "     - [cell $signoff_worst $tsv]"
    }
  }
  # A comparison that found nothing to compare fails too
  if {$compared == 0} {
    puts stderr "PORT SLACKS FAIL: no model slack was compared with sign-off's"
    exit 1
  }
  foreach line $disagreements {
    puts stderr "PORT SLACKS FAIL: $line"
  }
  if {[llength $disagreements]} {
    puts stderr "PORT SLACKS FAIL: [llength $disagreements] of $compared model slacks lie more than $tolerance ns from sign-off's"
    exit 1
  }
  puts stderr "PORT SLACKS PASS: $compared model slacks within $tolerance ns of sign-off's"
}
