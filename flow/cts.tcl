# Clock tree stage

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_lib.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] $flow_design clock.tcl]
set stage_start [clock seconds]

open_stage $flow_build/3_place.odb
set block [ord::get_db_block]

# Take the RAM clock pins off the clock nets
# The tree builder clusters a RAM clock pin, forty times the load of a flop's, into a
# register leaf, where the balance below delays it with the leaf and slows the leaf's edge.
set ram_clocks {}
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ram_clocks [list $port $iterm]
    }
  }
}
foreach entry $ram_clocks {
  [lindex $entry 1] disconnect
}
puts "cts: [llength $ram_clocks] RAM clock pins taken off the tree"

# Build one tree per clock, with clock gates and registers as its sinks
# Without -no_insertion_delay the tree builder puts the clock gates on a macro tree of their
# own, and the gated registers then spread over 100 ps at the slow corner.
set step_start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -no_insertion_delay -repair_clock_nets -dont_use_dummy_load
step_done "clock tree synthesis" $step_start

# Keep the nets of the trees as built, where the RAMs will hang
set trunks {}
foreach port $clock_ports {
  dict set trunks $port [tree_nets [[$block findBTerm $port] getNet]]
}

# Hang each RAM on the tree as built, ahead of the registers that launch into it
# A RAM gets a driver of its own on the latest tree net within reach that leaves room for
# that driver. The RAMs hang before the gates and free sinks are balanced, because their
# drivers load the tree nets above many registers. Once the registers are balanced, a
# RAM that comes out late moves to an earlier net, with the delay it was seen to add, and
# one that comes out a step early gets a delay buffer in front of its driver, in rounds.
set step_start [clock seconds]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max
set rams {}
foreach entry $ram_clocks {
  lassign $entry port iterm
  set target [expr {[launch_arrival [$iterm getInst]] - $clock_ram_lead}]
  lassign [$iterm getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend rams [list $port $iterm $target $location [ram_net [dict get $trunks $port] $target $clock_ram_stage $iterm $clock_ram_reach]]
}
set heads {}
foreach ram $rams {
  lassign $ram port iterm target location chosen
  set buffer [add_clock_buffer $clock_ram_buffer ${port}_ram_[incr ::clock_cells_added] [lindex $chosen 0] [list $iterm] $location]
  lappend heads [$buffer findITerm A]
}
step_done "RAM drivers" $step_start

set step_start [clock seconds]

# Take the root buffer out of the deepest trees below the gates
# The tree builder gives a gate of more than about a hundred registers three levels of
# buffers and the others two, and those groups then arrive 20 ps after the rest. The gate
# drives the second level itself instead, sized for it below.
proc buffer_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set depth [expr {max($depth, 1 + [buffer_depth [[[$iterm getInst] findITerm Y] getNet]])}]
    }
  }
  return $depth
}

set collapsed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [buffer_depth $gated] <= $clock_gate_depth} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  set below [[$buffer findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  incr collapsed
}
puts "cts: $collapsed clock gates drive the second level of their trees"

# Merge neighbouring leaves below each clock gate
# The tree builder gives a gate's tree about nine registers a leaf, half what a leaf
# buffer can drive, and the leaf buffers draw most of the tree's power. Two leaves of one
# parent merge, nearest centroids first, while the merged leaf holds at most a leaf's
# worth of registers within the cluster diameter, and the buffer kept moves to its centre.
proc leaf_sinks {buffer} {
  set sinks {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set merged 0
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach parent [tree_nets [[$inst findITerm GCLK] getNet]] {
    set leaves {}
    foreach iterm [$parent getITerms] {
      set buffer [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$buffer getMaster] getName]]} {
        set sinks [leaf_sinks $buffer]
        if {[llength $sinks]} {
          lappend leaves [list $buffer $sinks]
        }
      }
    }
    while {[llength $leaves] > 1} {
      set best ""
      set best_distance Inf
      for {set first 0} {$first < [llength $leaves]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $leaves]} {incr second} {
          set sinks [concat [lindex $leaves $first 1] [lindex $leaves $second 1]]
          if {[llength $sinks] > $clock_leaf_size || [span $sinks] > $clock_cluster_diameter} {
            continue
          }
          lassign [centroid [lindex $leaves $first 1]] x1 y1
          lassign [centroid [lindex $leaves $second 1]] x2 y2
          set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
          if {$distance < $best_distance} {
            set best [list $first $second]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best first second
      lassign [lindex $leaves $first] kept kept_sinks
      lassign [lindex $leaves $second] gone gone_sinks
      set net [[$kept findITerm Y] getNet]
      foreach iterm $gone_sinks {
        $iterm disconnect
        $iterm connect $net
      }
      set gone_net [[$gone findITerm Y] getNet]
      odb::dbInst_destroy $gone
      odb::dbNet_destroy $gone_net
      set sinks [concat $kept_sinks $gone_sinks]
      lassign [centroid $sinks] x y
      $kept setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      set leaves [lreplace [lreplace $leaves $second $second] $first $first [list $kept $sinks]]
      incr merged
    }
    incr leaf_count [llength $leaves]
  }
}
puts "cts: $merged leaves merged below the clock gates, $leaf_count left"

# Size the buffers below the clock gates for their loads
# The tree builder makes nearly every buffer below a gate a BUFx12f, whose input loads its
# parent four times as much as a BUFx4's, and those parents switch every enabled cycle.
# Each buffer starts at the smallest tree buffer and is sized up, one size a round, while
# a pin that it drives is slower than the bound at the slow corner.
set below_gates {}
set sized_nets [concat {*}[lmap port $clock_leaf_ports {tree_nets [[$block findBTerm $port] getNet]}]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch $sized_nets [[$inst findITerm CLK] getNet]] < 0} {
    continue
  }
  foreach net [lrange [tree_nets [[$inst findITerm GCLK] getNet]] 1 end] {
    lappend below_gates [[net_driver $net] getInst]
  }
}
foreach inst $below_gates {
  $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers 0]]
}
set_propagated_clock [all_clocks]
for {set round 1} {$round < [llength $clock_buffers]} {incr round} {
  estimate_parasitics -placement
  worst_slack -max
  set resized 0
  foreach inst $below_gates {
    set slew 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
      }
    }
    set larger [next_size [[$inst getMaster] getName] $clock_buffers]
    if {$larger ne "" && $slew > $clock_leaf_slew} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
    }
  }
  puts "cts: buffer sizing round $round, $resized buffers below the gates sized up"
}
set sizes {}
foreach inst $below_gates {
  dict incr sizes [[$inst getMaster] getName]
}
puts "cts: [llength $below_gates] buffers below the gates, [join [lmap {master count} $sizes {format "%d %s" $count $master}] {, }]"

# Size each clock gate for its load, one size up a round
set_propagated_clock [all_clocks]
for {set round 1} {$round <= [llength $clock_gate_sizes]} {incr round} {
  estimate_parasitics -placement
  worst_slack -max
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      continue
    }
    set larger [next_size $master $clock_gate_sizes]
    if {$larger ne "" && [get_property [sta_pin [$inst findITerm GCLK]] slew_max] > $clock_gate_slew} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
    }
  }
  puts "cts: gate sizing round $round, $resized gates sized up"
  if {!$resized} {
    break
  }
}
set sizes {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict incr sizes [[$inst getMaster] getName]
  }
}
puts "cts: clock gates [join [lmap {master count} $sizes {format "%d %s" $count $master}] {, }]"

# Delay the early gated groups
# The tree builder balances the gates as sinks, not the registers behind them, and in the
# release 1.0 build the gated groups spread from 214 to 291 ps at the slow corner after
# routing, 45 ps of it at the gates' clock pins and 41 ps in the trees below them. A group
# a step or more ahead of the target gets a delay buffer in front of its gate, one more a
# round. The target is a percentile of the groups, so that a few late groups do not set
# the insertion delay of all the others.
proc gate_groups {block port} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[lsearch [tree_nets [[$block findBTerm $port] getNet] 1] [$clock getNet]] < 0} {
      continue
    }
    set times {}
    foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend times [clock_arrival [sta_pin $iterm]]
        }
      }
    }
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend groups [list $inst $mean [expr {$mean - [clock_arrival [sta_pin $clock]]}]]
    }
  }
  return $groups
}

# Keep the largest buffers below the latest gates
# The latest gated groups set the end of the window that the routed ECO balances the
# others to, so the buffers below the gates whose groups end after the given percentile
# go back to the largest tree buffer.
foreach port $clock_leaf_ports {
  estimate_parasitics -placement
  worst_slack -max
  set groups [gate_groups $block $port]
  set means [lsort -real [lmap group $groups {lindex $group 1}]]
  set late [lindex $means [expr {int(floor($clock_late_percentile * ([llength $means] - 1)))}]]
  set restored 0
  foreach group $groups {
    lassign $group inst mean
    if {$mean <= $late} {
      continue
    }
    foreach net [lrange [tree_nets [[$inst findITerm GCLK] getNet]] 1 end] {
      [[net_driver $net] getInst] swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
      incr restored
    }
  }
  puts [format "cts: %s groups after %.1f ps keep the largest buffers, %d buffers" $port $late $restored]
}

foreach port $clock_ports {
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    worst_slack -max
    set groups [gate_groups $block $port]
    if {![llength $groups]} {
      break
    }
    set means [lsort -real [lmap group $groups {lindex $group 1}]]
    set target [lindex $means [expr {int(floor($clock_gate_percentile * ([llength $means] - 1)))}]]
    if {$round == 1} {
      foreach group [lrange [lsort -real -decreasing -index 1 $groups] 0 4] {
        lassign $group inst mean below
        puts [format "cts: late group %s %s at %.1f ps, %.1f ps below its gate's clock pin" \
          [$inst getName] [[$inst getMaster] getName] $mean $below]
      }
    }
    set delayed 0
    foreach group $groups {
      lassign $group inst mean below
      set clock [$inst findITerm CLK]
      if {$target - $mean >= $clock_gate_step} {
        lassign [$clock getAvgXY] found x y
        add_clock_buffer $clock_balance_buffer ${port}_gate_delay_[incr ::clock_cells_added] [$clock getNet] [list $clock] \
          [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr delayed
      }
    }
    puts [format "cts: %s gate round %d, groups %.1f to %.1f ps, target %.1f ps, %d delayed" \
      $port $round [lindex $means 0] [lindex $means end] $target $delayed]
    if {!$delayed} {
      break
    }
  }
}
step_done "clock gates" $step_start

# Delay the free-running sinks to the latency of the gated registers
# Nearly every register sits behind a clock gate and its own small tree, so the registers
# that hang straight on the root tree arrive early. Each leaf's free sinks are moved behind
# a chain of buffers, one more a round, until they are within a step of the gated
# registers' median. The clocks are propagated before the first estimate, which leaves
# out the wires of ideal clocks.
set step_start [clock seconds]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max
foreach port $clock_ports {
  set root [[$block findBTerm $port] getNet]
  set groups [tree_leaves $root]
  set free {}
  foreach group $groups {
    foreach iterm [lindex $group 1] {
      dict set free [get_full_name [sta_pin $iterm]] 1
    }
  }
  set gated {}
  foreach pin [get_pins -of_objects [all_registers -clock $port -edge_triggered] -filter "is_clock == 1"] {
    if {![dict exists $free [get_full_name $pin]] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend gated [clock_arrival $pin]
    }
  }
  set gated [lsort -real $gated]
  set target [lindex $gated [expr {[llength $gated] / 2}]]
  puts [format "cts: %s has %d free sinks on %d leaves, gated register median %.1f ps of %d" \
    $port [dict size $free] [llength $groups] $target [llength $gated]]

  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set inserted 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] net sinks
      set arrivals [lmap iterm $sinks {clock_arrival [sta_pin $iterm]}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$target - $mean < $clock_balance_step} {
        continue
      }
      insert_buffer -net [sta_net $net] -load_pins [lmap iterm $sinks {sta_pin $iterm}] \
        -buffer_cell $clock_balance_buffer -buffer_name ${port}_balance_buffer -net_name ${port}_balance_net \
        -location [centroid $sinks]
      lset groups $index [list [[lindex $sinks 0] getNet] $sinks]
      incr inserted
    }

    # Shrink the chain stages that drive only the next stage
    set chain_master [[ord::get_db] findMaster $clock_chain_buffer]
    foreach inst [$block getInsts] {
      if {![string match ${port}_balance_buffer* [$inst getName]] || [$inst getMaster] eq $chain_master} {
        continue
      }
      set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match ${port}_balance_buffer* [[[lindex $loads 0] getInst] getName]]} {
        $inst swapMaster $chain_master
      }
    }
    puts "cts: $port balance round $round, $inserted buffers"
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
    worst_slack -max
  }
}
step_done "clock balancing" $step_start

# Aim each RAM again at its launching registers as balanced, then adjust in rounds
set step_start [clock seconds]
estimate_parasitics -placement
worst_slack -max
for {set index 0} {$index < [llength $rams]} {incr index} {
  set iterm [lindex $rams $index 1]
  lset rams $index 2 [expr {[launch_arrival [$iterm getInst]] - $clock_ram_lead}]
}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  worst_slack -max
  set moves {}
  set early {}
  for {set index 0} {$index < [llength $rams]} {incr index} {
    lassign [lindex $rams $index] port iterm target location chosen
    set head [lindex $heads $index]
    set arrival [clock_arrival [sta_pin $iterm]]
    if {$arrival - $target > $clock_ram_step / 4 && [$head getInst] eq [[net_driver [$iterm getNet]] getInst]} {
      set stage [expr {$arrival - [clock_arrival [sta_pin [net_driver [$head getNet]]]]}]
      lappend moves $index [ram_net [dict get $trunks $port] $target $stage $iterm $clock_ram_reach]
    } elseif {$target - $arrival >= $clock_ram_step} {
      lappend early $index
    }
  }
  foreach {index chosen} $moves {
    set head [lindex $heads $index]
    $head disconnect
    $head connect [lindex $chosen 0]
    lset rams $index 4 $chosen
  }
  foreach index $early {
    lassign [lindex $rams $index] port iterm target location
    set head [lindex $heads $index]
    set buffer [add_clock_buffer $clock_balance_buffer ${port}_ram_delay_[incr ::clock_cells_added] [$head getNet] [list $head] $location]
    lset heads $index [$buffer findITerm A]
  }
  puts "cts: RAM round $round, [expr {[llength $moves] / 2}] moved to an earlier net, [llength $early] delay buffers"
  if {![llength $moves] && ![llength $early]} {
    break
  }
}
foreach ram $rams {
  lassign $ram port iterm target location chosen
  puts [format "cts: %s at %.1f ps, target %.1f ps, hung on %s" \
    [string map {\\ ""} [[$iterm getInst] getName]] [clock_arrival [sta_pin $iterm]] $target [[lindex $chosen 0] getName]]
}
step_done "RAM clocks" $step_start

# Hang each spare flop on the nearest free-running leaf
# The tree builder clusters a spare flop with its neighbours, but the balance chains then
# leave some on a leaf whose driver is farther than another's. A flop that an ECO takes
# into use should start on the nearest leaf. The move comes before the slew repair, and
# again after it for the twins that the repair adds. Leaves that hold only spare flops
# count, since most registers are gated and the nearest leaf with a working register
# can lie 105 um away, which left clock pins at 113 ps of slew in a trial.
proc hang_spare_flops {port} {
  set block [ord::get_db_block]
  set leaves {}
  foreach leaf [tree_leaves [[$block findBTerm $port] getNet]] {
    lassign $leaf net sinks
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend leaves [list $net $driver]
    }
  }
  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set best ""
    foreach leaf $leaves {
      set reach [distance [lindex $leaf 1] $clock_pin]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list [lindex $leaf 0] $reach]
      }
    }
    set farthest [expr {max($farthest, [lindex $best 1])}]
    if {[$clock_pin getNet] ne [lindex $best 0]} {
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      incr moved
    }
  }
  puts [format "cts: %d spare flops moved to a nearer leaf of %d, farthest leaf driver %.1f um" $moved [llength $leaves] $farthest]
}

hang_spare_flops [lindex $scan_chains 0]

# Hold the clock pins of registers and RAMs to the slew limit
set step_start [clock seconds]
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  estimate_parasitics -placement
  worst_slack -max
  lassign [repair_clock_slew $clock_ports $clock_slew_limit $clock_buffers $clock_gate_sizes slew] slow_pins resized split
  puts "cts: slew round $round, $slow_pins clock pins over $clock_slew_limit ps, $resized drivers sized up, $split split"
  if {!$resized && !$split} {
    break
  }
}
step_done "clock slew" $step_start
hang_spare_flops [lindex $scan_chains 0]

# Stitch the scan chains along the tree
set step_start [clock seconds]
restitch_scan_chains $scan_chains
step_done "scan chains" $step_start

# Legalize the tree buffers
set step_start [clock seconds]
detailed_placement
step_done "tree legalization" $step_start

# Time the tree, with the port budgets following it
estimate_parasitics -placement
follow_clock_tree
write_stage_reports $flow_build/reports/4_cts_tree

# Repair setup, then hold with a margin, at both corners
set step_start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
step_done "setup repair" $step_start
set step_start [clock seconds]
repair_hold
step_done "hold repair" $step_start

# Legalize the repair
set step_start [clock seconds]
detailed_placement
mirror_cells
check_placement -verbose
step_done "detailed placement" $step_start

# Report timing, area and clock pins over the slew limit
estimate_parasitics -placement
write_stage_reports $flow_build/reports/4_cts
set slow_pins 0
set worst 0
foreach net [slow_clock_nets $clock_ports $clock_slew_limit] {
  foreach iterm [lindex $net 3] {
    incr slow_pins
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
}
puts [format "cts: %d register and RAM clock pins over %.0f ps, worst %.1f ps" $slow_pins $clock_slew_limit $worst]

save_stage $flow_build/4_cts.odb
step_done "clock tree" $stage_start
