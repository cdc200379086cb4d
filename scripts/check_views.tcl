# Hand-off views against the netlist's ports: LEF pins, edges, layers and keep-out, Liberty pins
#
# Seen to fail on the abstract as first written, whose obstructions closed the keep-out, on
# one with a TopMetal2 obstruction added, and on one with a sample pin moved 100 um inside.

source flow/settings.tcl

set failures 0
proc verdict {name passed detail} {
  global failures
  puts [format "%-24s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

lassign $argv netlist
set view_files [lrange $argv 1 end]
if {$netlist eq "" || ![llength $view_files]} {
  error "usage: tclsh scripts/check_views.tcl NETLIST VIEW..."
}

# Ports of the netlist, one bit each
set ports {}
foreach line [split [read_text $netlist] "\n"] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
set ports [lsort -unique $ports]
if {![llength $ports]} {
  error "$netlist: no ports found"
}

# Layers above the block's own, in the technology LEF's order
set layer_order {}
set layer_name ""
foreach line [split [read_text $::env(TECH_LEF)] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} continue
  if {$layer_name ne "" && [regexp {^\s*TYPE\s+(ROUTING|CUT)\s*;} $line]} {
    lappend layer_order $layer_name
    set layer_name ""
  }
}
set top_index [lsearch -exact $layer_order $top_strap_layer]
if {$top_index < 0} {
  error "$top_strap_layer is not a layer of $::env(TECH_LEF)"
}
set chip_layers [lrange $layer_order [expr {$top_index + 1}] end]
set block_metals [lsearch -all -inline -glob [lrange $layer_order 0 $top_index] *Metal*]

# Expected edge of a signal pin, by name as the floorplan places them
proc expected_edge {name} {
  if {[regexp {^(afe_|clk$|rst_n$)} $name]} {
    return west
  } elseif {[regexp {^(dfe_|slc_)} $name]} {
    return east
  } elseif {[regexp {^(reg_|mclk$|mrst_n$)} $name]} {
    return north
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    return south
  }
  return ""
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

proc check_lef {path} {
  global ports chip_layers block_metals top_strap_layer pin_layer_horizontal pin_layer_vertical
  global keepout_width_fraction keepout_height_fraction outline keepout_width keepout_height

  # Shapes by pin and of the obstructions
  set size {}
  set pin ""
  set in_port 0
  set in_obstruction 0
  set layer ""
  set pins {}
  set uses {}
  set obstructions {}
  set unread {}
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "SIZE"} {
      set size [list [lindex $words 1] [lindex $words 3]]
    } elseif {$keyword eq "PIN"} {
      set pin [lindex $words 1]
      dict set pins $pin {}
    } elseif {$keyword eq "USE" && $pin ne ""} {
      dict set uses $pin [lindex $words 1]
    } elseif {$keyword eq "PORT"} {
      set in_port 1
    } elseif {$keyword eq "OBS"} {
      set in_obstruction 1
    } elseif {$keyword eq "END"} {
      if {$in_port} {
        set in_port 0
      } elseif {$in_obstruction} {
        set in_obstruction 0
      } elseif {[lindex $words 1] eq $pin} {
        set pin ""
      }
    } elseif {($in_port || $in_obstruction) && $keyword eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {($in_port || $in_obstruction) && $keyword eq "RECT"} {
      set shape [list $layer [lrange $words 1 4]]
      if {$in_port} {
        dict lappend pins $pin $shape
      } else {
        lappend obstructions $shape
      }
    } elseif {($in_port || $in_obstruction) && $keyword ni {"" CLASS}} {
      lappend unread $keyword
    }
  }
  set name [file tail $path]
  verdict "$name shapes read" [expr {[llength $unread] == 0 && [llength $size] == 2}] \
    "size [join $size { x }] um, [dict size $pins] pins, [llength $obstructions] obstructions, unread: [lsort -unique $unread]"
  if {[llength $size] != 2} {
    return
  }
  lassign $size width height
  set keepout [list 0 0 [expr {$keepout_width_fraction * $width}] [expr {$keepout_height_fraction * $height}]]
  if {$outline eq "square"} {
    set keepout [list 0 0 $keepout_width $keepout_height]
  }

  # Pins against ports
  set supplies [dict keys [dict filter $uses value {[PG][OR]*}]]
  set signals [lsort [lmap pin [dict keys $pins] { expr {$pin in $supplies ? [continue] : $pin} }]]
  set missing [lmap port $ports { expr {$port in $signals ? [continue] : $port} }]
  set extra [lmap pin $signals { expr {$pin in $ports ? [continue] : $pin} }]
  verdict "$name pins" [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $signals] signal pins for [llength $ports] ports, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"

  # Signal pins on their edges and layers
  set misplaced {}
  foreach pin $signals {
    set edge [expected_edge $pin]
    set layer_wanted [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$edge eq "" || ![llength [dict get $pins $pin]]} {
      lappend misplaced "$pin (no edge or shape)"
      continue
    }
    foreach shape [dict get $pins $pin] {
      lassign $shape layer box
      lassign $box x1 y1 x2 y2
      set on_edge [dict get [dict create west [expr {$x1 == 0}] east [expr {$x2 == $width}] \
        north [expr {$y2 == $height}] south [expr {$y1 == 0}]] $edge]
      if {!$on_edge || $layer ne $layer_wanted || [overlaps $box $keepout]} {
        lappend misplaced "$pin ($edge, $layer $box)"
      }
    }
  }
  verdict "$name pin edges" [expr {![llength $misplaced]}] "[llength $misplaced] off their edge or layer [lrange $misplaced 0 2]"

  # Supply pins on the top strap layer alone
  set stray {}
  foreach pin $supplies {
    foreach shape [dict get $pins $pin] {
      if {[lindex $shape 0] ne $top_strap_layer} {
        lappend stray "$pin on [lindex $shape 0]"
      }
    }
    if {![llength [dict get $pins $pin]]} {
      lappend stray "$pin without shapes"
    }
  }
  verdict "$name supply pins" [expr {[llength $supplies] == 2 && ![llength $stray]}] \
    "[join $supplies {, }] with [llength [concat {*}[lmap pin $supplies { dict get $pins $pin }]]] shapes on $top_strap_layer [lrange $stray 0 2]"

  # Nothing on the chip's layers
  set on_chip_layers {}
  foreach shape [concat $obstructions {*}[dict values $pins]] {
    if {[lindex $shape 0] in $chip_layers} {
      lappend on_chip_layers $shape
    }
  }
  verdict "$name chip layers free" [expr {![llength $on_chip_layers]}] \
    "[llength $on_chip_layers] shapes on [join $chip_layers {, }] [lrange $on_chip_layers 0 1]"

  # Obstructions on the block's metals, none in the keep-out
  set closed [lsort -unique [lmap shape $obstructions { lindex $shape 0 }]]
  set open_metals [lmap layer $block_metals { expr {$layer in $closed ? [continue] : $layer} }]
  set in_keepout [lmap shape $obstructions { expr {[overlaps [lindex $shape 1] $keepout] ? $shape : [continue]} }]
  verdict "$name obstructions" [expr {![llength $open_metals] && ![llength $in_keepout]}] \
    "on [join $closed {, }], open metals [join $open_metals {, }], [llength $in_keepout] in the keep-out [lrange $in_keepout 0 1]"
}

proc check_liberty {path} {
  global ports
  set text [read_text $path]
  set pins [lsort -unique [regexp -all -inline {\m(?:pg_)?pin\s*\(\s*"?[^")]+"?\s*\)} $text]]
  set signals {}
  set supplies {}
  foreach group $pins {
    regexp {^(pg_)?pin\s*\(\s*"?([^")]+?)"?\s*\)$} $group -> kind pin
    if {$kind eq "pg_"} {
      lappend supplies $pin
    } else {
      lappend signals $pin
    }
  }
  set missing [lmap port $ports { expr {$port in $signals ? [continue] : $port} }]
  set extra [lmap pin $signals { expr {$pin in $ports ? [continue] : $pin} }]
  set corner "no corner"
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] && [regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    set corner "$voltage V, $temperature C"
  }
  verdict "[file tail $path] pins" [expr {![llength $missing] && ![llength $extra] && [llength $supplies] == 2 && $corner ne "no corner"}] \
    "$corner, [llength $signals] pins for [llength $ports] ports, supplies [join $supplies {, }], missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}

foreach path $view_files {
  if {![file exists $path] || [file size $path] == 0} {
    verdict [file tail $path] 0 "missing or empty"
  } elseif {[string match *.lef $path]} {
    check_lef $path
  } elseif {[string match *.lib $path]} {
    check_liberty $path
  } else {
    verdict [file tail $path] 0 "neither LEF nor Liberty"
  }
}

if {$failures} {
  puts "$failures check(s) failed"
  exit 1
}
puts "all checks passed"
