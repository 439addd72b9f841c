# Refused start without a cutoff, on spare cells

# Read the base here when the patch runs on its own, as for an equivalence trial
if {[info exists ::env(ECO_BASE)]} {
  read_db $::env(ECO_BASE)
}
set block [ord::get_db_block]
set registers u_config_registers

# Find a cell by its name without escapes
set cells_by_name {}
foreach inst [$block getInsts] {
  dict set cells_by_name [string map {\\ ""} [$inst getName]] $inst
}

proc cell {pattern} {
  set found [dict keys $::cells_by_name [string map {[ \\[ ] \\]} $pattern]]
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] cells"
  }
  return [dict get $::cells_by_name [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc register_output {name} {
  return [pin_net [cell "$::registers.$name\$_*"] QN]
}

proc register_input {name} {
  return [pin_net [cell "$::registers.$name\$_*"] D]
}

# Collect the free spare gates by kind, with their places
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set kind [regsub {_ASAP7_75t_.*$} $master ""]
  if {[regexp {^TIE} $kind]} {
    continue
  }
  dict lappend free $kind [list $inst $group]
}

# Take the free spare of a kind nearest to a point, in database units
proc take_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach entry [dict get $::free $kind] {
    lassign [[lindex $entry 0] getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind left"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# Centre of the nets' drivers
proc centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Put a spare gate on the given input nets and return its new output net
# Inputs given as hi or lo take the group's own tie.
set used {}
proc gate {kind name args} {
  set nets {}
  foreach net $args {
    if {$net ni {hi lo}} {
      lappend nets $net
    }
  }
  if {[dict exists $::reserved $name]} {
    lassign [dict get $::reserved $name] inst group
    if {![string match $kind* [[$inst getMaster] getName]]} {
      error "eco: $name reserved a [[$inst getMaster] getName], not a $kind"
    }
  } else {
    lassign [centre $nets] x y
    lassign [take_spare $kind $x $y] inst group
  }
  set block [ord::get_db_block]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != [llength $args]} {
    error "eco: $kind has [llength $inputs] inputs, $name gives [llength $args]"
  }
  $inst setDoNotTouch 0
  foreach iterm $inputs net $args {
    $iterm disconnect
    if {$net eq "hi"} {
      set net [$block findNet ${group}_hi]
    } elseif {$net eq "lo"} {
      set net [$block findNet ${group}_lo]
    }
    $iterm connect $net
  }
  set output [odb::dbNet_create $block eco_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend ::used [list $name [$inst getName]]
  return $output
}

# Move a register's data input onto a new net
proc rewire {inst net} {
  set iterm [$inst findITerm D]
  $iterm disconnect
  $iterm connect $net
}

# Old data inputs and the register outputs that the patch reads
set start_old [register_input step_start]
set active_old [register_input step_active]
set done_old [register_input done]
set refused_old [register_input response_refused]
set data5_old [register_input {response_data[5]}]
set cutoff_n {}
for {set bit 0} {$bit < 21} {incr bit} {
  lappend cutoff_n [register_output "cutoff\[$bit\]"]
}
set done_n [register_output done]
set write_n [register_output command_write]
set command5_n [register_output {command_data[5]}]
set decoding_n [register_output {state[2]}]
set kernel_data_n [register_output {state[3]}]
set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [register_output "command_address\[$bit\]"]
}
set sweep_complete [$block findNet sweep_complete]
if {$sweep_complete eq "NULL"} {
  error "eco: no net sweep_complete"
}
set reset [pin_net [cell u_reset_sync._3_] Y]

# Reserve the spares of the gates that go into an existing register path
# These gates add their delay to paths that the base already times: the data of
# step_active and done comes from force_ready. Each takes the free spare nearest the
# midpoint of its register and the register's old data driver, before the rest of the
# patch takes any.
set reserved {}
proc reserve {name kind register} {
  lassign [[cell "$::registers.$register\$_*"] getLocation] rx ry
  lassign [centre [list [register_input $register]]] dx dy
  dict set ::reserved $name [take_spare $kind [expr {($rx + $dx) / 2}] [expr {($ry + $dy) / 2}]]
}
reserve step_active AND4x1 step_active
reserve done AO21x1 done
reserve done_next OR4x1 done
reserve step_start AND4x1 step_start
reserve response_refused AO21x1 response_refused
reserve response_data_5 AO21x1 {response_data[5]}

# Test CUTOFF for 0
set parts {}
foreach {a b c d} [lrange $cutoff_n 0 19] {
  lappend parts [gate AND4x1 cutoff_zero_[llength $parts] $a $b $c $d]
}
set upper [gate AND4x1 cutoff_zero_5 {*}[lrange $parts 0 3]]
set zero [gate AND4x1 cutoff_zero [lindex $parts 4] [lindex $cutoff_n 20] $upper hi]
set nonzero [gate INVx2 cutoff_nonzero $zero]

# Refuse the start and mark it
set refusal [gate AND4x1 refusal $start_old $zero hi hi]
set no_refusal [gate INVx2 no_refusal $refusal]
rewire [cell "$registers.step_start\$_*"] [gate AND4x1 step_start $start_old $nonzero hi hi]
rewire [cell "$registers.step_active\$_*"] [gate AND4x1 step_active $active_old $no_refusal hi hi]
rewire [cell "$registers.response_refused\$_*"] [gate AO21x1 response_refused $refusal $kernel_data_n $refused_old]

# Keep done through a refused start
set done_now [gate INVx2 done_now $done_n]
set done_next [gate OR4x1 done_next $sweep_complete $done_now lo lo]
rewire [cell "$registers.done\$_*"] [gate AO21x1 done $refusal $done_next $done_old]

# Decode a write of ERRORS bit 5 and a read of ERRORS
set address_1 [gate INVx2 address_1 [lindex $address_n 1]]
set high_zero [gate AND4x1 errors_address_0 {*}[lrange $address_n 8 11]]
set middle_zero [gate AND4x1 errors_address_1 {*}[lrange $address_n 4 7]]
set low_two [gate AND4x1 errors_address_2 [lindex $address_n 0] [lindex $address_n 2] [lindex $address_n 3] $address_1]
set is_errors [gate AND4x1 is_errors $high_zero $middle_zero $low_two hi]
set write [gate INVx2 write $write_n]
set decoding [gate INVx2 decoding $decoding_n]
set command5 [gate INVx2 command5 $command5_n]
set clear [gate AND4x1 no_cutoff_clear $is_errors $decoding $write $command5]
set keep [gate INVx2 no_cutoff_keep $clear]

# Hold no_cutoff in the spare flop nearest the error flags
set flop [lindex [take_spare SDFHx4 {*}[centre [list [register_output {errors[0]}]]]] 0]
set flag_n [pin_net $flop QN]
set flag [gate INVx2 no_cutoff $flag_n]
set held [gate AND4x1 no_cutoff_held $reset $flag $keep hi]
rewire $flop [gate OR4x1 no_cutoff_next $refusal $held lo lo]
lappend used [list no_cutoff_flop [$flop getName]]

# Read the flag as ERRORS bit 5
set read [gate AND4x1 errors_read $reset $kernel_data_n $write_n $is_errors]
rewire [cell "$registers.response_data\[5\]\$_*"] [gate AO21x1 response_data_5 $read $flag $data5_old]

# Report the spares taken
foreach entry $used {
  lassign $entry name inst
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  puts [format "eco: %-22s %-24s at %7.2f %7.2f" $name $inst \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts "eco: [llength $used] spare cells taken"
if {[info exists ::env(ECO_OUT)]} {
  write_db $::env(ECO_OUT)
}
