# Scan: flop replacement and chain stitching by location

# Replaces every flop by the scan flop, with its test enable on the scan enable net.
# The scan data input stays open until the chains are stitched.
proc replace_scan_flops {scan_master_name scan_enable_name} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_master_name]
  set scan_enable [$block findNet $scan_enable_name]
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $scan_master_name && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm GATE] eq "NULL"} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      if {$pin ni {D CLK RESET_B Q}} {
        set net [[$inst findITerm $pin] getNet]
        if {[$mterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
          error "$name ([$master getName]) uses pin $pin, which the scan flop lacks"
        }
        continue
      }
      set nets($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK RESET_B Q} {
      if {$nets($pin) ne "NULL"} {
        [$scan_flop findITerm $pin] connect $nets($pin)
      }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
  }
  puts "scan: [llength $flops] flops replaced by $scan_master_name"
}

# The clock port that reaches a net through buffers, inverters and clock gates
proc clock_port_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[[$driver getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A flop whose reset pin is tied to a constant, through buffers and inverters or not, or left
# open has no reset. Timing-driven placement may have put buffers and inverters on a tie's net.
proc flop_reset_tied {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  for {set level 0} {$level < 32} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

# Stitches every scan flop, of any size, into chains by location
# The flops are taken in one path that runs east and west in turn across horizontal bands, from
# the north edge down. The mclk flops follow the first core flop, so that every chain starts and
# ends on the core clock. The path is then cut into chains of equal length.
# A synchroniser's first stage is followed by its second stage, so that neither a chain nor any
# other logic takes its output. A lockup latch, open while the launching clock is low, joins
# flops of different clocks.
proc stitch_scan_chains {chain_count lockup_master_name band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [[$block getCoreArea] yMax]
  set band [expr {round($band_height * $dbu)}]

  # Flops by clock and place
  set ordered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set clock [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    set domain($inst) $clock
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list [expr {$clock eq "mclk" ? 0 : 1}] $row $along $inst]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set flops [lmap entry $ordered { lindex $entry 3 }]
  set first_core [lsearch -exact [lmap entry $ordered { lindex $entry 0 }] 1]
  set flops [concat [lindex $flops $first_core] [lreplace $flops $first_core $first_core]]

  # Synchroniser stages kept together
  foreach inst $flops {
    if {[regexp {^(.*)\.first_q(.*)$} [$inst getName] -> unit bit]} {
      set first($unit.second_q$bit) $inst
    }
  }
  set paired {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {\.first_q} $name]} continue
    if {[info exists first($name)]} {
      lappend paired $first($name)
    }
    lappend paired $inst
  }
  if {[llength $paired] != [llength $flops]} {
    error "a synchroniser's first stage has no second stage"
  }
  set flops $paired

  # Chains of equal length
  set count [llength $flops]
  set start 0
  set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
  set lockup_master [[ord::get_db] findMaster $lockup_master_name]
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $count / $chain_count}]
    while {$end < $count && [regexp {\.first_q} [[lindex $flops [expr {$end - 1}]] getName]]} {
      incr end
    }
    set members [lrange $flops $start [expr {$end - 1}]]
    # A revision whose registers may leave the reset (::scan_end_with_reset, set by its placement
    # hook) ends no chain on a flop whose reset is tied: such a flop can hold an unknown value at
    # its chain's scan output after reset until its first load. The chain's last flop with a
    # reset, no synchroniser stage, moves to its end, so the chain keeps its length.
    if {[info exists ::scan_end_with_reset] && $::scan_end_with_reset && [flop_reset_tied [lindex $members end]]} {
      for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {![flop_reset_tied $inst] && ![regexp {\.(first|second)_q} [$inst getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan chain $chain has no flop with a reset to end on"
      }
      set members [concat [lreplace $members $index $index] [list $inst]]
    }
    set start $end

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    # A chain's first flop can lie far from its pin, and sign-off wants a buffer at every port
    # that switches, so with SCAN_IN_BUFFERS set the pin drives a buffer of its own.
    if {[info exists ::env(SCAN_IN_BUFFERS)] && $::env(SCAN_IN_BUFFERS) eq "1"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm X] connect $net
      set pin_box [$scan_in getBBox]
      $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 10000}]
      $buffer setPlacementStatus PLACED
      if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) eq "1"} {
        $buffer setDoNotTouch 1
      }
    }
    set previous ""
    foreach inst $members {
      if {$previous ne "" && $domain($previous) ne $domain($inst)} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
        set tie [odb::dbInst_create $block $tie_high "scan_lockup_${lockups}_tie"]
        set tie_net [odb::dbNet_create $block "scan_lockup_${lockups}_high"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [output_net $latch Q]
        place_beside $latch $previous
        place_beside $tie $previous
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      set net [output_net $inst Q]
      set previous $inst
    }

    # The chain's last flop drives scan_out through a buffer of its own
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    place_beside $buffer $previous
    puts "scan: chain $chain, [llength $members] flops, from [[lindex $members 0] getName] to [$previous getName]"
  }
  puts "scan: $count flops in $chain_count chains, $lockups lockup latches"
}
