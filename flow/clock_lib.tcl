# Clock tree procedures shared by the tree stage and the routed ECO

# Counter for the names of clock cells that the flow adds
if {![info exists ::clock_cells_added]} {
  set ::clock_cells_added 0
}

# List the nets below a clock root, through buffers, and through clock gates if asked
proc tree_nets {root {through_gates 0}} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^BUF} $name] && !($through_gates && [string match ICG* $name])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Find the free-running register sinks on each net of a tree
proc tree_leaves {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# Find the pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name a pin or a net for the timer
proc sta_pin {iterm} {
  return [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc sta_net {net} {
  return [get_nets [string map {\\ ""} [$net getName]]]
}

# Latest rising clock arrival at a pin, in ps
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Mean clock arrival at the registers that launch into a RAM
proc launch_arrival {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set times {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![$start is_top_level_port] && [get_property $start is_register_clock]} {
      lappend times [clock_arrival $start]
    }
  }
  if {![llength $times]} {
    error "cts: no register launches into [$inst getName]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Measure the distance between two pins along the axes, in um
proc distance {from to} {
  lassign [$from getAvgXY] found x1 y1
  lassign [$to getAvgXY] found x2 y2
  return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# Find the mean position of some pins, in um
proc centroid {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr xs $x
    incr ys $y
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {$xs / $count}]] [ord::dbu_to_microns [expr {$ys / $count}]]]
}

# Choose the latest net within reach of a pin that arrives a stage ahead of a target,
# or else the nearest one that does
proc ram_net {nets target stage iterm reach} {
  set chosen {}
  set latest -Inf
  set nearest {}
  set nearest_distance Inf
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [sta_pin $driver]]
    if {$arrival + $stage > $target} {
      continue
    }
    set gap [distance $driver $iterm]
    if {$gap <= $reach && $arrival > $latest} {
      set chosen [list $net $arrival]
      set latest $arrival
    }
    if {$gap < $nearest_distance} {
      set nearest [list $net $arrival]
      set nearest_distance $gap
    }
  }
  if {![llength $chosen]} {
    set chosen $nearest
  }
  if {![llength $chosen]} {
    error "cts: no tree net arrives early enough for [[$iterm getInst] getName]"
  }
  return $chosen
}

# List the clock nets whose register or RAM clock pins exceed a slew limit
proc slow_clock_nets {ports limit} {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    foreach net [tree_nets [[$block findBTerm $port] getNet] 1] {
      set sinks {}
      set slow {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
          lappend sinks $iterm
          if {[get_property [sta_pin $iterm] slew_max] > $limit} {
            lappend slow $iterm
          }
        }
      }
      if {[llength $slow]} {
        lappend found [list $port $net $sinks $slow]
      }
    }
  }
  return $found
}

# Put a new clock buffer between a net and some of its loads
# Edits go through the database and are followed by a fresh estimate, because the
# estimator loses track of nets edited in the database between its own edits.
proc add_clock_buffer {master name input loads location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign $location x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Next larger size of a clock cell within a list of sizes, or "" for the largest or none
proc next_size {master sizes} {
  set index [lsearch $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes $index+1]
}

# One round of clock pin slew repair on the current parasitics
# A driver over the limit is sized up within the tree's buffers, or a clock gate within
# the gate sizes, first. A buffer already at the largest gets a twin, fed from its own
# input, that takes the slow pins (the farther half, if all are slow), so that no pin
# gains a stage. A buffer fed by a clock gate, and a clock gate at its largest size, get a
# buffer in front of those pins instead. Returns the slow pins found, the drivers sized
# up and the nets split.
proc repair_clock_slew {ports limit buffers gates prefix} {
  set largest [lindex $buffers end]
  set repairs [slow_clock_nets $ports $limit]
  set slow_pins [tcl::mathop::+ 0 {*}[lmap repair $repairs {llength [lindex $repair 3]}]]
  set resized 0
  set split 0
  foreach repair $repairs {
    lassign $repair port net sinks slow
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    set larger [next_size $master [expr {[string match ICG* $master] ? $gates : $buffers}]]
    if {$larger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
      continue
    }
    if {[llength $slow] == [llength $sinks] && [llength $slow] > 1} {
      set slow [lsort -real -decreasing -index 1 [lmap iterm $slow {list $iterm [distance [net_driver $net] $iterm]}]]
      set slow [lmap pair [lrange $slow 0 [expr {[llength $slow] / 2 - 1}]] {lindex $pair 0}]
    }
    set twin 0
    if {[regexp {^BUF} $master]} {
      set input [[$inst findITerm A] getNet]
      set feeder [net_driver $input]
      set twin [expr {$feeder ne "NULL" && [regexp {^BUF} [[[$feeder getInst] getMaster] getName]]}]
    }
    if {$twin} {
      add_clock_buffer $master ${port}_${prefix}_[incr ::clock_cells_added] $input $slow [centroid $slow]
    } else {
      add_clock_buffer $largest ${port}_${prefix}_[incr ::clock_cells_added] $net $slow [centroid $slow]
    }
    incr split
  }
  return [list $slow_pins $resized $split]
}
