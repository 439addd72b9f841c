# Bridge reset terms and held-cell status, on spare cells

set block [ord::get_db_block]
set bridge u_config_bridge
set drain u_drain
set first_used [llength $used]

# Take the free spare nearest a point among several kinds
proc take_nearest {kinds x y} {
  set best ""
  foreach kind $kinds {
    foreach entry [dict get $::free $kind] {
      lassign [[lindex $entry 0] getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $kind $entry]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free [join $kinds {, }] left"
  }
  lassign $best kind entry
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $entry]
  return $best
}

# Reserve the spare nearest a register and its old data driver, and return its kind
proc reserve_beside {name kinds inst} {
  lassign [$inst getLocation] rx ry
  lassign [centre [list [pin_net $inst D]]] dx dy
  lassign [take_nearest $kinds [expr {($rx + $dx) / 2}] [expr {($ry + $dy) / 2}]] kind entry
  dict set ::reserved $name $entry
  return $kind
}

# Put the nearest spare of any kind that can compute the function on its inputs
# Each choice is a kind and the inputs that make it compute the same function.
proc gate_nearest {name choices} {
  set nets {}
  foreach inputs [dict values $choices] {
    foreach net $inputs {
      if {$net ni {hi lo} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  lassign [take_nearest [dict keys $choices] {*}[centre $nets]] kind entry
  dict set ::reserved $name $entry
  return [gate $kind $name {*}[dict get $choices $kind]]
}

# Put an inverter, or a NOR2 or XOR2 wired as one, on the nearest spare
proc inverter {name net} {
  return [gate_nearest $name [dict create INVx2 [list $net] NOR2x1 [list $net lo] XOR2x1 [list $net hi]]]
}

# Put an OR of two nets on the nearest spare that can take it
# Without the inverted nets a NAND2 cannot serve.
proc either {name a b a_n b_n} {
  set choices [dict create OR4x1 [list $a $b lo lo] AO21x1 [list $a hi $b] AO22x1 [list $a hi $b hi] \
    OA21x2 [list $a $b hi]]
  if {$a_n ne ""} {
    dict set choices NAND2x1 [list $a_n $b_n]
  }
  return [gate_nearest $name $choices]
}

# List the scan inputs that a net reaches through buffers and inverters
proc scan_inputs {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Take an output port's signal ahead of its output buffer
# That net already runs to the port, so a spare load on it costs the port path far less
# than one on the register's own output.
proc port_signal {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {![info exists buffer] || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: $name has no output buffer"
  }
  return [pin_net $buffer A]
}

# Midpoint of a net's pins
proc midpoint {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc manhattan {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Registers and nets of the bridge
set open_flop [cell "$bridge.access_open\$_*"]
set open_old [pin_net $open_flop D]
set history_flop [cell "$bridge.cfg_req_history\[0\]\$_*"]
set request [pin_net $history_flop D]
set history_n [pin_net $history_flop QN]
set history [pin_net [cell "$bridge.cfg_req_history\[1\]\$_*"] D]
set cfg_in_reset [pin_net [cell "$bridge.u_cfg_reset_sync.second_stage\$_*"] QN]
set core_in_reset [pin_net [cell "$bridge.u_core_reset_sync.second_stage\$_*"] QN]
set cfg_clock [pin_net $open_flop CLK]

# Registers and nets of the status read
# The force_valid port is the drain's valid register gated by reset_n, and a reset
# loads 0 into response_data anyway.
set pending [port_signal force_valid]
set index_port {}
foreach bit {5 6 7} {
  lappend index_port [port_signal "force_index\[$bit\]"]
}
set status_flops {}
set status_old {}
for {set home 0} {$home < 8} {incr home} {
  set register [cell "$registers.response_data\[[expr {8 + $home}]\]\$_*"]
  lappend status_flops $register
  lappend status_old [pin_net $register D]
}

# Reserve the spares of the gates that go into an existing register path
# The data of access_open and of the eight STATUS bits of response_data each gain one
# gate, of whichever of two kinds lies nearer.
set open_kind [reserve_beside access_open_next {AO21x1 AO22x1} $open_flop]
set status_kinds {}
foreach register $status_flops {
  lappend status_kinds [reserve_beside status_swept_[llength $status_kinds] {OA21x2 AO22x1} $register]
}

# Take the spare flop nearest the bridge onto the ungated cfg_clk
lassign [$open_flop getLocation] open_x open_y
set seen_flop [lindex [take_spare SDFHx4 $open_x $open_y] 0]
set seen_n [pin_net $seen_flop QN]
move_pin [$seen_flop findITerm CLK] $cfg_clock

# Close its clk chain behind it
set chain_before [pin_net $seen_flop SI]
if {[llength [$seen_n getBTerms]]} {
  error "eco: [$seen_flop getName] ends its chain at a port"
}
foreach iterm [$seen_n getITerms] {
  if {[$iterm isInputSignal]} {
    move_pin $iterm $chain_before
  }
}

# Trace the cfg_clk chain from its scan input
set chain {}
set net [[$block findBTerm {scan_in[8]}] getNet]
while {$net ne "NULL" && [llength $chain] < 10000} {
  set loads [scan_inputs $net]
  if {[llength $loads] == 0} {
    break
  }
  if {[llength $loads] != 1} {
    error "eco: [$net getName] reaches [llength $loads] scan inputs"
  }
  set iterm [lindex $loads 0]
  lappend chain $iterm
  set net [[[$iterm getInst] findITerm QN] getNet]
}
if {[llength $chain] < 2} {
  error "eco: the cfg_clk chain holds [llength $chain] flops"
}

# Insert the flop between the two successive chain flops nearest it on its own clock net
# A flop behind a cfg_clk gate takes its clock about 18 ps later at FF, more than the
# hold margin of a link from the ungated spare into it.
lassign [$seen_flop getLocation] seen_x seen_y
set best ""
for {set position 1} {$position < [llength $chain]} {incr position} {
  set from [[lindex $chain [expr {$position - 1}]] getInst]
  set to [lindex $chain $position]
  if {[pin_net $from CLK] ne $cfg_clock || [pin_net [$to getInst] CLK] ne $cfg_clock} {
    continue
  }
  set reach [expr {[manhattan $from $seen_x $seen_y] + [manhattan [$to getInst] $seen_x $seen_y]}]
  if {$best eq "" || $reach < $best_reach} {
    set best [list $from $to]
    set best_reach $reach
  }
}
if {$best eq ""} {
  error "eco: no two successive cfg_clk chain flops on [$cfg_clock getName]"
}
lassign $best chain_from chain_to
move_pin [$seen_flop findITerm SI] [$chain_to getNet]
move_pin $chain_to $seen_n
puts [format "eco: %s joins the cfg_clk chain of %d flops between %s and %s" [$seen_flop getName] \
  [llength $chain] [$chain_from getName] [[$chain_to getInst] getName]]
lappend used [list request_seen_flop [$seen_flop getName]]

# Note a request seen with both resets released
set cfg_out [inverter cfg_out_of_reset $cfg_in_reset]
set seen [inverter request_seen $seen_n]
set seen_kept [gate NAND2x1 request_seen_kept $core_in_reset $seen_n]
rewire $seen_flop [gate AND4x1 request_seen_next $cfg_out $request $seen_kept hi]

# Keep the open access through the reset only if cfg_req was high at every edge
# In the cfg_clk reset the old data is cfg_req two edges back and now, so the history
# term adds the edge between. Outside that reset it passes the old data unchanged.
set history_kept [either access_open_history $history $cfg_out $history_n $cfg_in_reset]

# Open the access when rst_n comes after the request was seen
set abort [gate AND4x1 access_open_abort $cfg_out $request $seen $core_in_reset]
if {$open_kind eq "AO21x1"} {
  rewire $open_flop [gate AO21x1 access_open_next $open_old $history_kept $abort]
} else {
  rewire $open_flop [gate AO22x1 access_open_next $open_old $history_kept $abort hi]
}

# Decode a STATUS read while a force word is held
# The keep term is low only then. A STATUS read is never refused, and a write or a
# reset already loads 0, so only the address and the kernel data state select the
# swept bits.
set upper_address [gate NAND2x1 status_address_high $high_zero $middle_zero]
set lower_address [either status_address_low [lindex $address_n 0] $address_1 "" ""]
set middle_address [gate NAND2x1 status_address_middle {*}[lrange $address_n 2 3]]
set other_state [gate NAND2x1 status_state $kernel_data_n $pending]
set keep_all [gate OR4x1 status_keep $upper_address $lower_address $middle_address $other_state]

# Tap each index port net midway with one buffer or inverter, then add the other sense
# The net runs from the register to the port, so the tap's stub stays short. Every tap
# is placed before the other-sense inverters, since the spares near these nets are few.
set taps {}
foreach bit {5 6 7} net $index_port {
  lassign [take_nearest {BUFx2 INVx2 NOR2x1 XOR2x1} {*}[midpoint $net]] kind entry
  dict set reserved status_tap_$bit $entry
  set inputs [dict get {BUFx2 {} INVx2 {} NOR2x1 lo XOR2x1 hi} $kind]
  lappend taps [list [gate $kind status_tap_$bit $net {*}$inputs] [expr {$kind ne "BUFx2"}]]
}
set index {}
set index_copy_n {}
foreach bit {5 6 7} tap $taps {
  lassign $tap first inverted
  set second [inverter status_tap_other_$bit $first]
  if {$inverted} {
    lappend index $second
    lappend index_copy_n $first
  } else {
    lappend index $first
    lappend index_copy_n $second
  }
}

# Decode the held cell from index bits 5 and 6, and from bit 7 with the read
# A term is high when the held word's cell is not the one it names, or no STATUS read
# of a held word is under way.
set lower {}
for {set value 0} {$value < 4} {incr value} {
  set differs {}
  set matches {}
  foreach position {0 1} {
    if {($value >> $position) & 1} {
      lappend differs [lindex $index_copy_n $position]
      lappend matches [lindex $index $position]
    } else {
      lappend differs [lindex $index $position]
      lappend matches [lindex $index_copy_n $position]
    }
  }
  lappend lower [either status_lower_$value {*}$differs {*}$matches]
}
set upper {}
foreach differs [list [lindex $index 2] [lindex $index_copy_n 2]] {
  lappend upper [either status_upper_[llength $upper] $keep_all $differs "" ""]
}

# Clear the swept bit of the held word's cell in what STATUS reads
for {set home 0} {$home < 8} {incr home} {
  set old [lindex $status_old $home]
  set low [lindex $lower [expr {$home & 3}]]
  set high [lindex $upper [expr {$home >> 2}]]
  if {[lindex $status_kinds $home] eq "OA21x2"} {
    set next [gate OA21x2 status_swept_$home $low $high $old]
  } else {
    set next [gate AO22x1 status_swept_$home $old $low $old $high]
  }
  rewire [lindex $status_flops $home] $next
}

# Report the spares taken
foreach entry [lrange $used $first_used end] {
  lassign $entry name inst
  set box [[$block findInst $inst] getBBox]
  puts [format "eco: %-22s %-24s at %7.2f %7.2f" $name $inst \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts "eco: [expr {[llength $used] - $first_used}] spare cells taken"
if {[info exists ::env(ECO_OUT)]} {
  write_db $::env(ECO_OUT)
}
