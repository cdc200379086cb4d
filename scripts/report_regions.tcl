# Standard-cell area by unit against the area of rows in each region of the floorplan, on any
# stage of any revision (make d0-regions, or RESULTS_DIR and CHECK_STAGE as for the own checks).
#
# A unit is the first level of an instance's name (u_fir0 to u_fir3, u_lms, u_in, ...); spare
# clusters, tie cells and the tree's buffers fall under their own names, and the numbered cells
# of synthesis and repair take the unit of the cells they drive. Fillers and decaps are left out. Regions: in the square outline of revision D0 the south
# band below the FIR band, the FIR band, the north-west beside the histogram block and the
# histogram block with its channels; in the requirements' outline the FIR band between the
# keep-out's top and the histogram row, the band below it and the row above it. A cell belongs
# to the region that holds its centre, and a row's area is split at the regions' edges. Where
# REGION_POWER names sign-off's power by instance (power/instances.tsv of a run), the power of
# each unit is given too, by the same attribution.

source scripts/layout.tcl

set core [box_of [$block getCoreArea]]
set margin_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $margin_macro} {
    set box [box_of [$inst getBBox]]
    if {$margin_box eq ""} {
      set margin_box $box
    } else {
      lassign $margin_box x1 y1 x2 y2
      lassign $box bx1 by1 bx2 by2
      set margin_box [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
    }
  }
}
if {$margin_box eq ""} {
  error "report_regions: no histogram memory"
}
set halo [expr {round($macro_halo * $dbu)}]
if {$outline eq "square"} {
  set band_bottom [expr {$die_y1 + round($fir_band_bottom * $dbu)}]
  set band_top [expr {$die_y1 + round($fir_band_top * $dbu)}]
  set block_left [expr {[lindex $margin_box 0] - $halo}]
  set regions [list \
    "south band" [list $die_x1 $die_y1 $die_x2 $band_bottom] \
    "FIR band" [list $die_x1 $band_bottom $die_x2 $band_top] \
    "north-west" [list $die_x1 $band_top $block_left $die_y2] \
    "histogram block" [list $block_left $band_top $die_x2 $die_y2]]
} else {
  set band_bottom [lindex $keepout 3]
  set band_top [expr {[lindex $margin_box 1] - $halo}]
  set regions [list \
    "south band" [list $die_x1 $die_y1 $die_x2 $band_bottom] \
    "FIR band" [list $die_x1 $band_bottom $die_x2 $band_top] \
    "north row" [list $die_x1 $band_top $die_x2 $die_y2]]
}

proc region_of {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return "outside"
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z]+[0-9]*)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^spare_} $name]} { return "spare clusters" }
  if {[regexp {^(clkbuf|clkload|cts_|CTS|sram_clock_)} $name]} { return "clock tree" }
  if {[regexp {^(TIE|tie)} $name]} { return "ties" }
  return "no unit (ports, repair)"
}

# Cells of no unit by name (synthesis names the flattened logic by number) take the unit of
# the cells they drive, pass by pass toward the drivers, the first unit found on an output net
# deciding; cells that drive only ports and cells of no named cone keep "no unit".
set unit_by_inst [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq "no unit (ports, repair)"} {
    lappend unnamed $inst
  } else {
    dict set unit_by_inst [$inst getName] $unit
  }
}
set named_by_load [llength $unnamed]
for {set pass 0} {$pass < 60 && [llength $unnamed]} {incr pass} {
  set left {}
  set found {}
  foreach inst $unnamed {
    set unit ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set name [[$load getInst] getName]
        if {[dict exists $unit_by_inst $name] && [[$load getInst] getName] ne [$inst getName]} {
          set unit [dict get $unit_by_inst $name]
          break
        }
      }
      if {$unit ne ""} break
    }
    if {$unit eq ""} {
      lappend left $inst
    } else {
      lappend found [list [$inst getName] $unit]
    }
  }
  foreach entry $found {
    dict set unit_by_inst {*}$entry
  }
  if {[llength $found] == 0} break
  set unnamed $left
}
set named_by_load [expr {$named_by_load - [llength $unnamed]}]
proc unit_of_inst {inst} {
  global unit_by_inst
  set name [$inst getName]
  return [expr {[dict exists $unit_by_inst $name] ? [dict get $unit_by_inst $name] : "no unit (ports, repair)"}]
}

set square [expr {double($dbu) * $dbu}]
set total 0.0
set unit_area [dict create]
set region_cells [dict create]
set cells_by [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set region [region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  set unit [unit_of_inst $inst]
  set key [list $unit $region]
  if {![dict exists $cells_by $key]} {
    dict set cells_by $key 0.0
  }
  dict set cells_by $key [expr {[dict get $cells_by $key] + $area}]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  if {![dict exists $region_cells $region]} {
    dict set region_cells $region 0.0
  }
  dict set region_cells $region [expr {[dict get $region_cells $region] + $area}]
  set total [expr {$total + $area}]
}
foreach {name box} $regions {
  dict set region_rows $name 0.0
  foreach row [$block getRows] {
    dict set region_rows $name [expr {[dict get $region_rows $name] + [overlap [box_of [$row getBBox]] $box] / $square}]
  }
}

puts [format "Cell area by region, %s, %s outline (fillers and decaps left out)" $def_file $outline]
puts [format "%-26s %14s %14s %8s" region "rows um2" "cells um2" "use"]
foreach {name box} $regions {
  set rows [dict get $region_rows $name]
  set cells [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0}]
  lassign $box x1 y1 x2 y2
  puts [format "%-26s %14.0f %14.0f %7.1f%%   x %.0f-%.0f, y %.0f-%.0f um" $name $rows $cells \
    [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] [um $x1] [um $x2] [um $y1] [um $y2]]
}
puts ""
set names [lmap {name box} $regions { set name }]
puts [format "%-26s %12s  %s" unit "um2" [join [lmap name $names { format "%16s" $name }] ""]]
foreach unit [lsort [dict keys $unit_area]] {
  set line [format "%-26s %12.0f  " $unit [dict get $unit_area $unit]]
  foreach name $names {
    set key [list $unit $name]
    set area [expr {[dict exists $cells_by $key] ? [dict get $cells_by $key] : 0.0}]
    append line [format "%16.0f" $area]
  }
  puts $line
}
puts [format "%-26s %12.0f" total $total]

# Power by unit from sign-off's power by instance
if {[info exists ::env(REGION_POWER)] && $::env(REGION_POWER) ne ""} {
  set input [open $::env(REGION_POWER)]
  gets $input header
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    error "report_regions: $::env(REGION_POWER) has no instance and total_w columns"
  }
  foreach inst [$block getInsts] {
    set unit_by_plain([string map {\\ {}} [$inst getName]]) [unit_of_inst $inst]
  }
  set power_by [dict create]
  set power_total 0.0
  set unread 0
  while {[gets $input line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} {
      incr unread
      continue
    }
    if {[info exists unit_by_plain($name)]} {
      set unit $unit_by_plain($name)
    } else {
      set unit "not in the design"
    }
    if {![dict exists $power_by $unit]} {
      dict set power_by $unit 0.0
    }
    dict set power_by $unit [expr {[dict get $power_by $unit] + $watts * 1e3}]
    set power_total [expr {$power_total + $watts * 1e3}]
  }
  close $input
  if {$unread} {
    error "report_regions: $unread lines of $::env(REGION_POWER) without a power"
  }
  puts ""
  puts [format "Power by unit from %s, mW" $::env(REGION_POWER)]
  foreach unit [lsort [dict keys $power_by]] {
    puts [format "%-26s %10.3f" $unit [dict get $power_by $unit]]
  }
  puts [format "%-26s %10.3f" total $power_total]
}
puts [format "%d cells of no unit by name took the unit of the cells they drive; %d kept none" $named_by_load [llength $unnamed]]
