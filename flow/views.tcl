# Hand-off views of one build folder's final database, one kind of view a session

source flow/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK_DIR)
set step $::env(VIEW_STEP)

# Netlists and abstract
if {$step eq "abstract"} {
  read_db $results/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set fill_cells [lsearch -all -inline -not $::env(FILL_CELLS) *decap*]
  write_verilog -remove_cells $fill_cells $views/ffe.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/ffe_pg.v

  # The keep-out's obstructions serve the block's own router. They are dropped from this
  # session before the abstract is written, or TopMetal2 and the fuse bank's corner would
  # be closed to the chip.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_occupied_layers $work/ffe_bloated.lef

  # Obstructions over the die less the keep-out
  # The abstract closes each layer that the block uses over the whole die. Each of those
  # layers is closed here by two rectangles instead, east of the keep-out and above it.
  set die [$block getDieArea]
  set die_x1 [expr {[$die xMin] / double($dbu)}]
  set die_y1 [expr {[$die yMin] / double($dbu)}]
  set die_x2 [expr {[$die xMax] / double($dbu)}]
  set die_y2 [expr {[$die yMax] / double($dbu)}]
  set keepout_x2 [expr {$die_x1 + $keepout_width_fraction * ($die_x2 - $die_x1)}]
  set keepout_y2 [expr {$die_y1 + $keepout_height_fraction * ($die_y2 - $die_y1)}]
  # In the square outline of revision D0 (OUTLINE=square) the keep-out is the fuse bank at its size
  if {$outline eq "square"} {
    set keepout_x2 [expr {$die_x1 + $keepout_width}]
    set keepout_y2 [expr {$die_y1 + $keepout_height}]
  }
  set east_part [format "%.3f %.3f %.3f %.3f" $keepout_x2 $die_y1 $die_x2 $die_y2]
  set north_part [format "%.3f %.3f %.3f %.3f" $die_x1 $keepout_y2 $keepout_x2 $die_y2]

  set input [open $work/ffe_bloated.lef]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $views/ffe.lef w]
  set in_obstruction 0
  set closed_layers {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction} {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend closed_layers $layer
        puts $output "    LAYER $layer ;"
        puts $output "     RECT  $east_part ;"
        puts $output "     RECT  $north_part ;"
      } elseif {![regexp {^\s*RECT\s} $line]} {
        error "unexpected line in the abstract's obstructions: $line"
      }
      continue
    }
    puts $output $line
  }
  close $output
  puts "obstructions, die less keep-out: $closed_layers"
}

# Nominal parasitics, extracted as sign-off extracts them: OpenROAD on the finished DEF with the
# platform's rules. The layout tool's own extraction reads about 5% more capacitance on the same
# nets (548.2 against 522.3 pF on A0), so the views do not take it. Each corner's SPEF file is a
# copy of this one with its capacitance unit scaled (flow/views.mk). This step runs in OpenROAD.
if {$step eq "spef"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $results/final.def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/ffe_nominal.spef
}

# Constraints of one mode, written out flat
# The slow and fast corners are loaded with their parasitics, so that each port budget refers
# to the register nearest the mean clock arrival at both.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $results/final.odb
  read_spef -corner slow $views/ffe_slow.spef
  read_spef -corner fast $views/ffe_fast.spef
  set ::clock_tree_built 1
  # A revision may take its own constraints for a mode (VIEW_MODE_SDC, revision C0's func mode)
  set mode_sdc constraints/ffe_$mode.sdc
  if {[info exists ::env(VIEW_MODE_SDC)] && $::env(VIEW_MODE_SDC) ne ""} {
    set mode_sdc $::env(VIEW_MODE_SDC)
  }
  read_sdc $mode_sdc
  write_sdc $work/ffe_$mode.sdc

  # The writer names the slow library in each driving cell. The name is dropped, as in the
  # project's constraints, so that the file can be read at any corner.
  set input [open $work/ffe_$mode.sdc]
  set text [read $input]
  close $input
  set output [open $views/ffe_$mode.sdc w]
  puts -nonewline $output [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
  close $output
}

# Timing model of one corner
# One corner only is loaded, since with several the fast model takes the slow corner's
# clock-to-output times. The constraints are read without their driving cells, because the
# model's own tables give each input's timing over its slew.
if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $results/final.odb
  read_spef $views/ffe_$corner.spef
  read_sdc $::env(VIEW_SDC)
  write_timing_model -library_name ffe_$corner -cell_name ffe $views/ffe_$corner.lib
}
