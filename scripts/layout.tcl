# Loads a stage's DEF for the checks, and keeps their verdicts

set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/$stage.def"}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file
source flow/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {name passed detail} {
  global failures
  puts [format "%-28s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures def_file
  if {$failures} {
    puts "$failures check(s) failed on $def_file"
    exit 1
  }
  puts "all checks passed on $def_file"
}

proc is_filler {master} {
  return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

# Overlap of two boxes given as {x1 y1 x2 y2}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {max(0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0, min($ay2, $by2) - max($ay1, $by1))}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The keep-out of the design as read, from its own die: the checks judge a layout of any width.
# In the square outline (OUTLINE=square) the keep-out is the fuse bank at its fixed size.
set die_box [box_of [$block getDieArea]]
lassign $die_box die_x1 die_y1 die_x2 die_y2
if {$outline eq "square"} {
  set keepout [list $die_x1 $die_y1 [expr {$die_x1 + round($keepout_width * $dbu)}] [expr {$die_y1 + round($keepout_height * $dbu)}]]
} else {
  set keepout [list $die_x1 $die_y1 \
    [expr {$die_x1 + round($keepout_width_fraction * ($die_x2 - $die_x1))}] \
    [expr {$die_y1 + round($keepout_height_fraction * ($die_y2 - $die_y1))}]]
}
