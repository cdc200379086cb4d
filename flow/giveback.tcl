# Setup repair given back (SETUP_GIVEBACK=1, revision C0)
#
# Setup repair sizes cells up and inserts buffers until each path meets its target with a
# margin, and later stages change the paths again, so some of that area ends on paths that keep
# far more slack than they need. Each setup repair of placement, tree and global routing marks
# the cells that it inserted or resized, with the master each had before the first setup repair
# that touched it (an odb property of the instance). Before detailed routing, on the global
# routes with the slow corner's wires, the marked cells on paths that keep more than a floor of
# slack are sized back to that master or, if inserted buffers, taken out; each change stays only
# if the worst slack through it and through its driver stays above the floor. No other cell is
# touched: hold buffers, port buffers, the spares, the SRAM clock buffers, the tree and the
# repairs of slew, capacitance and fanout (repair_design) are not marked. A buffer whose removal
# would put its driver over the cells' fanout limit is not taken out. Without
# SETUP_GIVEBACK nothing is marked and nothing is given back.

proc giveback_set {} {
  return [expr {[info exists ::env(SETUP_GIVEBACK)] && $::env(SETUP_GIVEBACK) eq "1"}]
}

# Master of every instance, before a setup repair
proc setup_repair_before {} {
  set masters {}
  if {![giveback_set]} {
    return $masters
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Marks the cells that the setup repair just run inserted or resized; a cell marked by an
# earlier setup repair keeps its first mark
proc setup_repair_mark {before stage} {
  if {![giveback_set]} {
    return
  }
  set inserted 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[odb::dbStringProperty_find $inst setup_repair] ne "NULL"} continue
    if {![dict exists $before $name]} {
      odb::dbStringProperty_create $inst setup_repair inserted
      incr inserted
    } elseif {[dict get $before $name] ne $master} {
      odb::dbStringProperty_create $inst setup_repair [dict get $before $name]
      incr resized
    }
  }
  puts "setup repair of $stage: $inserted cells inserted and $resized resized, marked for the give-back"
}

proc master_area {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
}

# Worst setup slack through an instance: at its output pins, and at the output of the cell that
# drives each of its inputs
proc giveback_slack {inst} {
  set worst ""
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
      }
    }
  }
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells' fanout limit (Liberty max_fanout of the kit's cells)
set ::giveback_fanout_limit 8

# Loads that net a would drive if the buffer between nets a and b were taken out: a's sinks less
# the buffer, and b's sinks and ports
proc giveback_loads_joined {a b} {
  set loads 0
  foreach net [list $a $b] {
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  return [expr {$loads - 1}]
}

# Gives back the marked cells above the floor (ns), on the session's current wires, and clears
# the marks. Returns the area given back in um2.
proc give_back_setup_repair {floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set mark [odb::dbStringProperty_find $inst setup_repair]
    if {$mark eq "NULL"} continue
    lappend candidates [list [$inst getName] [$mark getValue]]
  }
  set counts {}
  set fanout_kept {}
  set area_before 0.0
  set area_after 0.0
  set kept 0
  set removed {}
  foreach candidate $candidates {
    lassign $candidate name mark
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$inst isDoNotTouch]} {
      incr kept
      continue
    }
    set slack [giveback_slack $inst]
    if {$slack eq "" || $slack <= $floor} {
      incr kept
      continue
    }
    if {$mark eq "inserted"} {
      # An inserted buffer is taken out where that keeps the floor at the cell that drives it;
      # an inserted buffer that stays, or an inverter, is sized to the smallest of its kind that
      # keeps the floor
      if {![regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
        incr kept
        continue
      }
      if {$kind eq "buf"} {
        set driver ""
        set old_kind [$master getName]
        set input_net [[$inst findITerm A] getNet]
        foreach iterm [$input_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        # Taken out, the buffer's loads join its driver's net: where that net would then have more
        # loads than the cells' fanout limit, the buffer stays (on the build of commit c628f2f,
        # electrical repair after the give-back found 200 nets over the limit and inserted 721
        # buffers, about 6,000 um2, where buffers had been taken out)
        if {$driver ne "" && [giveback_loads_joined $input_net [[$inst findITerm X] getNet]] > $::giveback_fanout_limit} {
          dict incr fanout_kept $old_kind
          set driver ""
        }
        if {$driver ne "" && [llength [$input_net getBTerms]] == 0} {
          set area [master_area $master]
          set old [$master getName]
          begin_trial
          remove_buffers [list $name]
          set after [get_property [get_pins $driver] slack_max]
          if {$after ne "" && $after ne "INF" && $after > $floor} {
            end_trial -keep
            set area_before [expr {$area_before + $area}]
            dict incr counts "$old taken out"
            continue
          }
          end_trial -undo
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            error "give-back: $name is gone after its removal was undone"
          }
          set master [$inst getMaster]
        }
      }
      set smallest sg13g2_${kind}_1
      if {[$master getName] ne $smallest} {
        set old [$master getName]
        replace_cell [get_cells $name] $smallest
        set after [giveback_slack $inst]
        if {$after eq "" || $after <= $floor} {
          replace_cell [get_cells $name] $old
        } else {
          set area_before [expr {$area_before + [master_area $master]}]
          set area_after [expr {$area_after + [master_area [$db findMaster $smallest]]}]
          dict incr counts "$old sized to $smallest"
        }
      }
    } else {
      # A resized cell goes back to its master before setup repair, where that is smaller
      set original [$db findMaster $mark]
      if {$original eq "NULL" || [master_area $original] >= [master_area $master]} {
        incr kept
        continue
      }
      replace_cell [get_cells $name] $mark
      set after [giveback_slack $inst]
      if {$after eq "" || $after <= $floor} {
        replace_cell [get_cells $name] [$master getName]
      } else {
        set area_before [expr {$area_before + [master_area $master]}]
        set area_after [expr {$area_after + [master_area $original]}]
        dict incr counts "[$master getName] sized back to $mark"
      }
    }
  }
  foreach inst [$block getInsts] {
    set mark [odb::dbStringProperty_find $inst setup_repair]
    if {$mark ne "NULL"} {
      odb::dbProperty_destroy $mark
    }
  }
  set total 0
  dict for {kind count} $counts {
    puts [format "give-back: %5d %s" $count $kind]
    incr total $count
  }
  dict for {kind count} $fanout_kept {
    puts [format "give-back: %5d %s not taken out, since its driver would exceed the fanout limit" $count $kind]
  }
  puts [format "give-back: %d of %d marked cells changed, floor %.3f ns, %.0f um2 given back (%.0f to %.0f um2)" \
    $total [llength $candidates] $floor [expr {$area_before - $area_after}] $area_before $area_after]
  return [expr {$area_before - $area_after}]
}
