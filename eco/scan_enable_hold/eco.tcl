# Scan enable hold delay, on spare buffers

set block [ord::get_db_block]
set first_used [llength $used]

# Loads behind each chain, and buffers in each chain
# Two buffers leave the moved pins about 30 ps of hold slack at FF. With 22 loads the last
# buffer's slew stays under 200 ps at SS.
set scan_enable_group_size 22
set scan_enable_depth 2

# Find the scan enable input buffer and its output net
set port_net [[$block findBTerm $scan_enable_port] getNet]
set input_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {$input_buffer ne ""} {
      error "eco: $scan_enable_port has more than one load"
    }
    set input_buffer [$iterm getInst]
  }
}
if {$input_buffer eq "" || ![string match BUF* [[$input_buffer getMaster] getName]]} {
  error "eco: $scan_enable_port does not enter through one buffer"
}
set enable_net ""
foreach iterm [$input_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_net [$iterm getNet]
  }
}

# List the scan flop SE pins on that net, by place
# These flops lie next to the port, where the enable arrives ahead of their clock. The
# spare flops on the net move too, because the lighter net would make them fail hold.
set enable_pins {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
    lassign [$iterm getAvgXY] found x y
    lappend enable_pins [list $x $y $iterm]
  }
}
if {[llength $enable_pins] == 0} {
  error "eco: no scan flop SE pin on [$enable_net getName]"
}
set enable_pins [lsort -integer -index 0 $enable_pins]
puts "eco: [llength $enable_pins] SE pins on [$enable_net getName] behind [$input_buffer getName]"

# Put each group of pins behind its own chain of spare buffers near the group
set group 0
for {set start 0} {$start < [llength $enable_pins]} {incr start $scan_enable_group_size} {
  set members [lrange $enable_pins $start [expr {$start + $scan_enable_group_size - 1}]]
  set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
  set net $enable_net
  for {set stage 0} {$stage < $scan_enable_depth} {incr stage} {
    set name scan_enable_delay_${group}_$stage
    dict set reserved $name [take_spare BUFx2 $x $y]
    set net [gate BUFx2 $name $net]
  }
  foreach member $members {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
  incr group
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
