# Revision A1 of the ffe block: metal-only ECO on the finished A0 database
#
# It reads A0's final database (routed, hold-repaired and filled), builds the two A1 changes of
# the specification's section "Revision A1" from placed spare cells, and routes only the nets
# whose pins changed:
#
# * the cursor override: for taps MAIN_CURSOR-1 and MAIN_CURSOR+1 of each pair, every functional
#   load of the tap's prune register moves to prune_q & ~warn_q, where warn_q is the pair's
#   registered warning copy in the prune controller; the scan chain keeps the register itself;
# * the sticky prune-timeout bit at EVENT bit 0: a spare flop beside the register file, set in
#   every cycle in which a pair's timeout level is 1, cleared by a write of 1 to EVENT, reset by
#   the core reset, and read through the read path's first stage.
#
# No cell is added, removed, moved or resized; placement, fill and the clock tree stay as in A0.
# The script stops with an error when any of that does not hold, when a spare of a kind runs out,
# or when the router or the antenna check leaves a violation.
#
# Inputs: A0_RESULTS_DIR (A0's build folder), RESULTS_DIR (A1's build folder), THREADS.
# Outputs in RESULTS_DIR: final.odb, final.def, final.v, final.spef, reports/a1_eco_*.txt and
# a1_spares.csv / a1_spares.rst, the list of spares used (generated here).

source flow/settings.tcl
set_thread_count $::env(THREADS)
set a0_results $::env(A0_RESULTS_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results/reports

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $a0_results/final.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set main_cursor 3
set cursor_sides [list [expr {$main_cursor - 1}] [expr {$main_cursor + 1}]]
# A warning copy farther than this from its taps' prune registers gets a spare buffer at its
# source, so that the flop's own output does not drive the long wire.
set repeat_distance 300.0

# ---------------------------------------------------------------------------------------------
# Queries

# Registers by their RTL name: the flop's instance name less the mapping suffix and escapes
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name "" base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the A0 database"
  }
  return [dict get $::registers $name]
}

proc register_q {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_\d+_(low|high)_\d+$} [$net getName]]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Pins of every signal net, and master, place and orientation of every cell
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

set pins_before [net_pins]
set cells_before [cell_states]

# ---------------------------------------------------------------------------------------------
# Spares: the gates and flops of the clusters whose inputs are all still tied

set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(gate|flop)_\d+$} [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE} && ![is_tie_net [$iterm getNet]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
set spares_free_before 0
dict for {master insts} $free_spares {
  incr spares_free_before [llength $insts]
}
puts "eco: $spares_free_before free spare cells in A0"

set used_spares {}

# The free spare of a kind nearest to a point, taken off the free list
proc take_spare {master point function} {
  global free_spares used_spares
  if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
    error "eco: no free spare $master left"
  }
  set best ""
  set best_distance 0.0
  foreach inst [dict get $free_spares $master] {
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  lappend used_spares [list $best $function]
  return $best
}

# Connect a pin to a net, taking it off its tie or old net first. Spares are kept from repair by
# dont_touch, which the change lifts for its own edit and puts back.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# The place of a net's driver, or of its first pin
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return [centre [[lindex [$net getITerms] 0] getInst]]
}

# Fanout: the cells' Liberty allows 8 loads a driver. A net that already has 8 gets a spare
# buffer near the new gate, which takes over the net's load nearest to it; the new gate then
# hangs on the buffer, and the net keeps 8 loads.
set fanout_limit 8

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] + [llength [$net getBTerms]]}]
}

proc net_with_room {net point} {
  global fanout_limit
  if {[net_loads $net] < $fanout_limit} {
    return $net
  }
  set nearest ""
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$cell getMaster] isBlock] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
    set d [distance [centre $cell] $point]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $d
    }
  }
  if {$nearest eq ""} {
    error "eco: [$net getName] has [net_loads $net] loads and none that a buffer can take"
  }
  set moved_name "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
  $nearest disconnect
  set relief [spare_gate sg13g2_buf_4 "fanout: [$net getName] buffered for $moved_name and the change's gate" \
    [list A $net] "a1_fanout_[llength $::used_spares]" [list $point [centre [$nearest getInst]]]]
  $nearest connect $relief
  return $relief
}

# A gate from the nearest free spare: inputs as {pin net ...}, output on a new net.
# Pins not named keep their tie. The spare is taken nearest to the mean of its input drivers
# and of the extra points given (the loads it will drive).
proc spare_gate {master function inputs output_name {load_points {}}} {
  set points $load_points
  foreach {pin net} $inputs {
    lappend points [net_point $net]
  }
  set point [mean_point $points]
  set inst [take_spare $master $point $function]
  foreach {pin net} $inputs {
    connect_pin $inst $pin [net_with_room $net [centre $inst]]
  }
  set output [new_net $output_name]
  connect_pin $inst [[[output_iterm $inst] getMTerm] getName] $output
  return $output
}

# ---------------------------------------------------------------------------------------------
# Scan paths
# A scan input may be fed from a register through buffers and inverters that also feed logic.
# The change must leave every scan input on the same register and polarity, so each one is
# traced back before and after the edits.

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no input"
}

proc scan_sources {} {
  set sources {}
  foreach inst [$::block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} continue
    set net [$scan_in getNet]
    set inverted 0
    set source "none"
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        set source "net [$net getName]"
        break
      }
      set cell [$driver getInst]
      if {![is_repeater $cell]} {
        set source "[$cell getName]/[[$driver getMTerm] getName]"
        break
      }
      set inverted [expr {$inverted ^ [is_inverter $cell]}]
      set net [[repeater_input $cell] getNet]
    }
    dict set sources [$inst getName] [list $source $inverted]
  }
  return $sources
}

set scan_sources_before [scan_sources]

# ---------------------------------------------------------------------------------------------
# Cursor override
# For each pair: one inverter of the warning copy beside the two prune registers, and for each
# cursor tap a gate whose output takes every functional load of the register, placed where the
# cell that drove those loads in A0 stands (the register, or a buffer or inverter of it). Where a buffer or inverter of the prune bit also feeds a scan input, it stays on the
# register, and its own functional loads move instead: to prune_q & ~warn_q behind a buffer
# (AND gate), to ~(prune_q & ~warn_q) behind an inverter (NAND gate). Scan inputs stay where
# they are.

# True if a scan input hangs on the net, directly or through buffers and inverters
proc reaches_scan {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return 1
    }
    set cell [$iterm getInst]
    if {[is_repeater $cell] && [reaches_scan [[output_iterm $cell] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Functional loads of a net as {iterm inverted driver}, through the buffers and inverters that
# feed scan; driver is the cell that drove the load in A0, where the new gate goes
proc functional_loads {net inverted driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set cell [$iterm getInst]
    set output_net [expr {[is_repeater $cell] ? [[output_iterm $cell] getNet] : "NULL"}]
    if {$output_net ne "NULL" && [reaches_scan $output_net]} {
      lappend loads {*}[functional_loads $output_net [expr {$inverted ^ [is_inverter $cell]}] $cell]
    } else {
      lappend loads [list $iterm $inverted $driver]
    }
  }
  return $loads
}

global_route -start_incremental

set override_report {}
foreach pair {0 1 2 3} {
  set warn_flop [register "u_prune.warn_q\[$pair\]"]
  set warn [register_q "u_prune.warn_q\[$pair\]"]
  set prune_points {}
  foreach tap $cursor_sides {
    lappend prune_points [centre [register "u_fir$pair.tap\[$tap\].prune_q"]]
  }
  set taps_point [mean_point $prune_points]
  set warn_distance [distance [centre $warn_flop] $taps_point]
  if {$warn_distance > $repeat_distance} {
    set warn [spare_gate sg13g2_buf_4 "pair $pair: warning copy, buffered at its register" \
      [list A $warn] "a1_u_fir${pair}_warn" [list [centre $warn_flop]]]
  }
  set warn_n [spare_gate sg13g2_inv_1 "pair $pair: inverted warning for taps [join $cursor_sides { and }]" \
    [list A $warn] "a1_u_fir${pair}_warn_n" [list $taps_point $taps_point]]
  foreach tap $cursor_sides {
    set prune_flop [register "u_fir$pair.tap\[$tap\].prune_q"]
    set prune_q [register_q "u_fir$pair.tap\[$tap\].prune_q"]
    set loads [functional_loads $prune_q 0 $prune_flop]
    if {[llength $loads] == 0} {
      error "eco: the prune register of pair $pair, tap $tap has no functional load"
    }
    foreach polarity {0 1} {
      set moved {}
      set points {}
      foreach load $loads {
        lassign $load iterm inverted driver
        if {$inverted == $polarity} {
          lappend moved $iterm
          lappend points [centre $driver] [centre $driver]
        }
      }
      if {[llength $moved] == 0} continue
      if {$polarity == 0} {
        set gate [spare_gate sg13g2_and2_1 "pair $pair, tap $tap: prune bit at the clock gate and clear, prune_q & ~warn_q" \
          [list A $prune_q B $warn_n] "a1_u_fir${pair}_tap${tap}_prune_eff" $points]
      } else {
        set gate [spare_gate sg13g2_nand2_1 "pair $pair, tap $tap: inverted prune bit at the clock gate and clear, ~(prune_q & ~warn_q)" \
          [list A $prune_q B $warn_n] "a1_u_fir${pair}_tap${tap}_prune_eff_n" $points]
      }
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $gate
      }
      lappend override_report [format "pair %d, tap %2d: warning copy %.0f um from the prune registers, %d %s loads moved" \
        $pair $tap $warn_distance [llength $moved] [expr {$polarity ? "inverted" : "direct"}]]
    }
  }
}

# ---------------------------------------------------------------------------------------------
# Sticky timeout bit
#   event   = addr_c == EVENT (0x0D)
#   strobe  = state == DECODE (3'd1) & wr_c, select = state == SELECT (3'd4)
#   next    = |timeout | (bit & ~(strobe & event & wdata_c[0]))      set wins over a clear
#   read    = global_word_q[0] takes bit when state == SELECT and event, where A0's word is 0
# The flop is the free spare flop nearest to the register file's own registers.

set file_points {}
dict for {name inst} $registers {
  if {[string match u_regs.u_file.* $name]} {
    lappend file_points [centre $inst]
  }
}
set file_point [mean_point $file_points]
set event_flop [take_spare $scan_cell $file_point "EVENT bit 0: sticky prune-timeout bit (u_regs.u_file.timeout_event)"]
set event_bit [[$event_flop findITerm Q] getNet]
set read_flop [register "u_regs.u_file.global_word_q\[0\]"]
set core_reset [[$read_flop findITerm RESET_B] getNet]
# The flop takes the read register's reset net if that net has room for one more load under the
# fanout limit; otherwise the reset net, with room, of the register file's register nearest to
# the flop. Every reset pin of the register file is on the core reset.
if {[net_loads $core_reset] >= $fanout_limit} {
  set flop_point [centre $event_flop]
  set best ""
  dict for {name inst} $registers {
    if {![string match u_regs.u_file.* $name]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[net_loads $net] >= $fanout_limit} continue
    set d [distance [centre $inst] $flop_point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no reset net of the register file has room for the EVENT flop"
  }
  puts "EVENT flop: [$core_reset getName] has [net_loads $core_reset] loads, reset taken from [$best getName]"
  set core_reset $best
}
connect_pin $event_flop RESET_B $core_reset

for {set i 0} {$i < 8} {incr i} {
  set a$i [register_q "u_regs.u_file.addr_c\[$i\]"]
}
for {set i 0} {$i < 3} {incr i} {
  set s$i [register_q "u_regs.u_file.state\[$i\]"]
}
set wr [register_q u_regs.u_file.wr_c]
set wdata0 [register_q "u_regs.u_file.wdata_c\[0\]"]
for {set pair 0} {$pair < 4} {incr pair} {
  set t$pair [register_q "u_mgn$pair.timeout"]
}
set read_word [[$read_flop findITerm D] getNet]

# Address decode: 0x0D = 0000 1101
set high_a [spare_gate sg13g2_nor2_1 "EVENT decode: ~(addr_c[7] | addr_c[6])" [list A $a7 B $a6] a1_event_n76]
set high_b [spare_gate sg13g2_nor2_1 "EVENT decode: ~(addr_c[5] | addr_c[4])" [list A $a5 B $a4] a1_event_n54]
set high [spare_gate sg13g2_and2_1 "EVENT decode: addr_c[7:4] == 0" [list A $high_a B $high_b] a1_event_high]
set low_a [spare_gate sg13g2_and2_1 "EVENT decode: addr_c[3] & addr_c[2]" [list A $a3 B $a2] a1_event_a32]
set low_b [spare_gate sg13g2_mux2_1 "EVENT decode: ~addr_c[1] & addr_c[0] (A1 tied low)" [list A0 $a0 S $a1] a1_event_a10]
set low [spare_gate sg13g2_mux2_1 "EVENT decode: addr_c[3:0] == 0xD (A0 tied low)" [list A1 $low_a S $low_b] a1_event_low]
set event [spare_gate sg13g2_and2_1 "EVENT decode: addr_c == 0x0D" [list A $high B $low] a1_event_addr]

# Write-one-to-clear
# state[1] already drives seven loads, so both state decodes share one inverter of it, and the
# limit of 8 on fanout holds.
set state1_n [spare_gate sg13g2_inv_1 "state decode: ~state[1]" [list A $s1] a1_event_s1_n]
set decode_a [spare_gate sg13g2_mux2_1 "write strobe: ~state[2] & state[0] (A1 tied low)" [list A0 $s0 S $s2] a1_event_s20]
set decode_b [spare_gate sg13g2_and2_1 "write strobe: state == DECODE" [list A $state1_n B $decode_a] a1_event_decode]
set strobe [spare_gate sg13g2_and2_1 "write strobe: state == DECODE & wr_c" [list A $decode_b B $wr] a1_event_strobe]
set clear_a [spare_gate sg13g2_and2_1 "EVENT clear: event & wdata_c[0]" [list A $event B $wdata0] a1_event_clear_data]
set clear [spare_gate sg13g2_and2_1 "EVENT clear: write of 1 to EVENT" [list A $strobe B $clear_a] a1_event_clear]

# Set and hold
set flop_point [centre $event_flop]
set any_a [spare_gate sg13g2_or2_1 "timeout levels of pairs 0 and 1" [list A $t0 B $t1] a1_event_timeout01]
set any_b [spare_gate sg13g2_or2_1 "timeout levels of pairs 2 and 3" [list A $t2 B $t3] a1_event_timeout23]
set any [spare_gate sg13g2_or2_1 "any pair's timeout level" [list A $any_a B $any_b] a1_event_timeout [list $flop_point]]
set kept [spare_gate sg13g2_mux2_1 "sticky bit kept unless cleared: bit & ~clear (A1 tied low)" [list A0 $event_bit S $clear] a1_event_kept [list $flop_point]]
set next [spare_gate sg13g2_or2_1 "sticky bit next state, set wins" [list A $any B $kept] a1_event_next [list $flop_point $flop_point]]
connect_pin $event_flop D $next

# Read path: the first stage takes the bit on an EVENT read
set read_point [centre $read_flop]
set select_a [spare_gate sg13g2_mux2_1 "read select: state[2] & ~state[0] (A1 tied low)" [list A0 $s2 S $s0] a1_event_s20_n]
set select [spare_gate sg13g2_and2_1 "read select: state == SELECT" [list A $state1_n B $select_a] a1_event_select]
set read_a [spare_gate sg13g2_and2_1 "EVENT read: state == SELECT & event" [list A $select B $event] a1_event_read]
set read_b [spare_gate sg13g2_and2_1 "EVENT read: the sticky bit on an EVENT read" [list A $read_a B $event_bit] a1_event_read_bit [list $read_point]]
set read_next [spare_gate sg13g2_or2_1 "global_word_q[0] next state with the sticky bit" [list A $read_word B $read_b] a1_event_read_word [list $read_point $read_point]]
connect_pin $read_flop D $read_next

# ---------------------------------------------------------------------------------------------
# Nothing but connections changed, and every scan input still takes the same register

set scan_changes 0
dict for {name source} [scan_sources] {
  if {[dict get $scan_sources_before $name] ne $source} {
    incr scan_changes
    puts "eco: scan input of $name now from $source, was [dict get $scan_sources_before $name]"
  }
}
puts "eco: [dict size $scan_sources_before] scan inputs traced, $scan_changes changed"
if {$scan_changes > 0} {
  error "eco: the change moved $scan_changes scan inputs"
}

set cells_after [cell_states]
set cells_added 0
set cells_removed 0
set cells_changed 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr cells_added
  } elseif {[dict get $cells_before $name] ne $state} {
    incr cells_changed
    puts "eco: cell $name changed: [dict get $cells_before $name] -> $state"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr cells_removed
  }
}
puts "eco: cells added $cells_added, removed $cells_removed, moved or resized $cells_changed"
if {$cells_added + $cells_removed + $cells_changed > 0} {
  error "eco: the change is not metal-only"
}

# Touched nets: every net whose pins changed, new nets included
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    error "eco: net $name was removed"
  }
}
set touched [lsort $touched]

# Wires of every other signal net, to show afterwards that routing left them alone: the size
# of each wire's encoding, its number of shapes and its length
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count] [$wire getLength]]
}
set kept_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} continue
  dict set kept_wires [$net getName] [wire_signature $net]
}

# The other signal nets are marked dont_touch for the router, and unmarked after it
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact -sorted $touched [$net getName]] >= 0} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $used_spares] spares used, [llength $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/a1_eco_drc.rpt -verbose 1
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_connect
set antenna_violations [check_antennas]
set router_violations [[$block findMarkerCategory DRC] getMarkerCount]
report_wire_length -detailed_route -summary

set rerouted_others {}
dict for {name shapes} $kept_wires {
  if {[wire_signature [$block findNet $name]] ne $shapes} {
    lappend rerouted_others $name
  }
}

write_db $results/final.odb
write_def $results/final.def
set fill_cells [lsearch -all -inline -not $::env(FILL_CELLS) *decap*]
write_verilog -remove_cells $fill_cells $results/final.v

# ---------------------------------------------------------------------------------------------
# Reports: the ECO's figures, the spares used, and timing, slew and load of what changed

set report [open $results/reports/a1_eco_summary.txt w]
puts $report "Revision A1 ECO on $a0_results/final.odb"
puts $report "cells added $cells_added, removed $cells_removed, moved or resized $cells_changed"
puts $report "spares used [llength $used_spares] of $spares_free_before free"
puts $report "nets routed again [llength $touched]: [join $touched { }]"
puts $report "other nets whose wires changed [llength $rerouted_others]: [join $rerouted_others { }]"
puts $report "router violations $router_violations, antenna violations $antenna_violations"
foreach line $override_report {
  puts $report $line
}
close $report

set csv [open $results/a1_spares.csv w]
puts $csv "instance,cell,x_um,y_um,output_net,function"
set rst [open $results/a1_spares.rst w]
puts $rst "Revision A1: spares used"
puts $rst "========================"
puts $rst ""
puts $rst "Generated by the A1 ECO script (``eco/a1_eco.tcl``) from the finished A0 database; do not"
puts $rst "edit by hand. [llength $used_spares] spare cells of $spares_free_before free ones carry revision A1's"
puts $rst "cursor override and sticky prune-timeout bit. Places are the cells' centres in um."
puts $rst ""
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst "   :widths: 18 16 16 22 28"
puts $rst ""
puts $rst "   * - instance"
puts $rst "     - cell"
puts $rst "     - place"
puts $rst "     - output net"
puts $rst "     - function in A1"
foreach entry $used_spares {
  lassign $entry inst function
  lassign [centre $inst] x y
  set output [[output_iterm $inst] getNet]
  set output_name [expr {$output eq "NULL" ? "" : [$output getName]}]
  puts $csv [format "%s,%s,%.2f,%.2f,%s,\"%s\"" [$inst getName] [[$inst getMaster] getName] $x $y $output_name $function]
  puts $rst "   * - ``[$inst getName]``"
  puts $rst "     - ``[[$inst getMaster] getName]``"
  puts $rst [format "     - %.1f, %.1f" $x $y]
  puts $rst "     - ``$output_name``"
  puts $rst "     - $function"
}
close $csv
close $rst

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}

# Clock-gate enables of the cursor taps, the two changed flops, and every new net
set endpoints {}
foreach pair {0 1 2 3} {
  foreach tap $cursor_sides {
    set gate [$block findInst "u_fir$pair.tap\\\[$tap\\\].u_cg.u_cell"]
    if {$gate eq "NULL"} {
      error "eco: no clock gate for pair $pair, tap $tap"
    }
    lappend endpoints "[$gate getName]/GATE"
  }
}
lappend endpoints "[$event_flop getName]/D" "[$read_flop getName]/D"
set new_nets [lsearch -all -inline $touched a1_*]
sta::redirect_file_begin $results/reports/a1_eco_timing.txt
foreach corner {slow fast} {
  puts "Corner $corner: the clock-gate enables of the cursor taps and the two changed registers"
  foreach endpoint $endpoints {
    report_checks -to [get_pins $endpoint] -path_delay min_max -scenes $corner -format end
  }
}
foreach corner {slow fast} {
  puts "Corner $corner: slew and load on the new nets"
  foreach name $new_nets {
    if {$corner eq "slow"} {
      report_net -digits 3 $name
    }
    report_checks -through [get_nets $name] -path_delay max -scenes $corner -fields {slew cap} -digits 3
  }
}
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
foreach corner {slow fast} {
  puts [format "%s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [expr {[sta::worst_slack_scene [get_scenes $corner] max] * 1e9}] [expr {[sta::worst_slack_scene [get_scenes $corner] min] * 1e9}]]
}
puts "eco: $router_violations router violations, $antenna_violations antenna violations, $electrical_violations slew, load and fanout violations"
if {$router_violations > 0 || $antenna_violations > 0 || $electrical_violations > 0} {
  error "eco: the routed A1 design has $router_violations router, $antenna_violations antenna and $electrical_violations slew, load and fanout violations"
}
