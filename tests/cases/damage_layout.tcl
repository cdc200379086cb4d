# Damaged copies of the placed design, each of which one of the own checks must reject (make check-cases)

set results $::env(RESULTS_DIR)
set damage $::env(DAMAGE)
file mkdir $results/cases

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/2_place.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $damage {
  keepout_cell {
    set inst [$block findInst spare_0_gate_0]
    $inst setLocation [expr {100 * $dbu}] [expr {100 * $dbu}]
  }
  pin_edge {
    set bpin [lindex [[$block findBTerm "afe_data\[0\]"] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set top [[$block getDieArea] yMax]
    odb::dbBox_create $bpin $layer [expr {100 * $dbu}] [expr {$top - $dbu}] [expr {100 * $dbu + 200}] $top
  }
  macro_flipped {
    foreach inst [$block getInsts] {
      if {[regexp {^u_mgn0\.} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
      }
    }
  }
  chain_cut {
    foreach inst [$block getInsts] {
      if {[regexp {^u_fir2\.} [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        [$inst findITerm SCD] disconnect
        break
      }
    }
  }
  spares_east {
    set middle [expr {[[$block getDieArea] xMax] / 2}]
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [[$inst getBBox] xMin] > $middle} {
        odb::dbInst_destroy $inst
      }
    }
  }
  die_square {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
  }
  store_flipped {
    foreach inst [$block getInsts] {
      if {[regexp {^u_store\.} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
      }
    }
  }
  die_wide {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * $dbu}] [$die yMax]]
  }
  cells_removed {
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [incr count] % 5 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown damage $damage"
  }
}
write_def $results/cases/$damage.def
