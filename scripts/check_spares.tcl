# Spare cell check

set database [expr {[info exists ::env(OWN_DATABASE)] ? $::env(OWN_DATABASE) : "build/plaice_ie/6_final.odb"}]
set out [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "build/own"}]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 20.0}]
set share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0.5}]
set clock_ports {clk cfg_clk}
set enable_port scan_en
set problems {}

if {![file readable $database]} {
  puts "check-spares: cannot read $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
puts "check-spares: read $database"

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Walk a net down through buffers and inverters to the cells it reaches
proc reached_cells {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Sort the cells into spare groups and the rest
set groups {}
set logic 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr logic
  }
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } else {
    lappend others $inst
  }
}
if {[dict size $groups] == 0} {
  puts "check-spares: no spare groups in $database"
  exit 1
}

# Check each group's ties, flop and free gates
set boxes {}
set spare_count 0
set free_count 0
set flops {}
set flop_used {}
set kinds {}
dict for {group members} $groups {
  set ties {}
  set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
  foreach inst $members {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    incr spare_count
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
      dict lappend ties $level $inst
      set net [[$inst findITerm [string index $level 0]] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![string match ${group}_* [[$iterm getInst] getName]]} {
            lappend problems "$group: [$inst getName] drives [[$iterm getInst] getName] of another group or the logic"
          }
        }
      }
    } elseif {[string match SDF* $master]} {
      lappend flops $inst
    }
  }
  foreach level {HI LO} {
    if {![dict exists $ties $level]} {
      lappend problems "$group has no TIE$level cell"
    }
  }
  if {![llength [lsearch -all -inline -glob [lmap inst $members {[$inst getMaster] getName}] SDF*]]} {
    lappend problems "$group has no scan flop"
  }

  # A gate is free when its inputs take the group's own ties and its output drives nothing
  set tie_nets {}
  foreach inst [concat {*}[dict values $ties]] {
    set net [[driver_of_inst $inst] getNet]
    if {$net ne "NULL"} {
      lappend tie_nets [$net getName]
    }
  }
  # A flop is in use when its data input no longer takes a tie
  foreach inst $members {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm D] getNet]
      dict set flop_used [$inst getName] [expr {$net eq "NULL" || [$net getName] ni $tie_nets}]
    }
  }
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TIE|SDF)} $master]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $tie_nets)} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [reached_cells $net]]} {
        set free 0
      }
    }
    if {$free} {
      incr free_count
      dict incr kinds [regsub {_ASAP7_75t_.*$} $master ""]
    }
  }
  dict set boxes $group [list $x1 $y1 $x2 $y2]
}
puts [format "check-spares: %d groups, %d spare cells, %d gates free, in %d logic cells" \
  [dict size $groups] $spare_count $free_count $logic]
puts "check-spares: free gates [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%s %d" $kind $count}] {, }]"

# Compare the spare cells with the logic cells
set percent [expr {100.0 * $spare_count / $logic}]
puts [format "check-spares: spare cells are %.2f%% of the logic cells, at least %.2f%% wanted" $percent $share]
if {$percent < $share} {
  lappend problems [format "spare cells are %.2f%% of the logic cells" $percent]
}

# Measure each standard cell's distance to the nearest group, on a coarse grid of groups
set bin [ord::microns_to_dbu 20.0]
set bins {}
dict for {group box} $boxes {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {int($x1 / $bin) - 2}]} {$bx <= int($x2 / $bin) + 2} {incr bx} {
    for {set by [expr {int($y1 / $bin) - 2}]} {$by <= int($y2 / $bin) + 2} {incr by} {
      dict lappend bins $bx,$by $box
    }
  }
}
set limit [ord::microns_to_dbu $reach]
set worst 0.0
set worst_cell ""
set far 0
foreach inst $others {
  lassign [center $inst] x y
  set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
  set nearest Inf
  if {[dict exists $bins $key]} {
    foreach box [dict get $bins $key] {
      lassign $box x1 y1 x2 y2
      set distance [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
      set nearest [expr {min($nearest, $distance)}]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $limit} {
    incr far
  }
}
puts [format "check-spares: %d standard cells, farthest %.1f um from a group (%s), %d beyond %.1f um" \
  [llength $others] [microns $worst] $worst_cell $far $reach]
if {$far} {
  lappend problems "$far standard cells lie beyond $reach um of a spare group"
}

# Trace the free-running leaves of each clock
proc free_leaves {port} {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [driver_of $net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend queue [[driver_of_inst [$iterm getInst]] getNet]
      } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers && $driver ne "NULL"} {
      dict set leaves [$net getName] [lrange [$driver getAvgXY] 1 2]
    }
  }
  return $leaves
}
set leaves {}
foreach port $clock_ports {
  dict set leaves $port [free_leaves $port]
  puts "check-spares: [dict size [dict get $leaves $port]] free-running leaves of $port"
}
set free_leaves [dict get $leaves [lindex $clock_ports 0]]

# Check each spare flop's clock leaf and scan chain
set chained {}
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100000} {
    set next "NULL"
    foreach iterm [reached_cells $net] {
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        dict set chained [$inst getName] [$port getName]
        set next [[$inst findITerm QN] getNet]
      }
    }
    set net $next
  }
}
set enable_loads [lmap iterm [reached_cells [[$block findBTerm $enable_port] getNet]] {[$iterm getInst] getName}]
set rank_worst 0
set used_count 0
foreach flop $flops {
  set name [$flop getName]
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $chained $name]} {
    lappend problems "$name is in no scan chain"
  }
  if {$name ni $enable_loads} {
    lappend problems "$name does not take the scan enable"
  }

  # Judge a flop in use by the clock that it serves, since a patch may move it to any clock
  if {[dict get $flop_used $name]} {
    incr used_count
    set served ""
    dict for {port port_leaves} $leaves {
      if {$net ne "NULL" && [dict exists $port_leaves [$net getName]]} {
        set served $port
      }
    }
    if {$served eq ""} {
      lappend problems "$name is in use and not clocked from a free-running leaf of [join $clock_ports { or }]"
    } else {
      puts "check-spares: $name in use, on leaf [$net getName] of $served"
    }
    continue
  }

  # Keep each free flop on the nearest free-running leaf of clk
  if {$net eq "NULL" || ![dict exists $free_leaves [$net getName]]} {
    lappend problems "$name is not clocked from a free-running leaf of [lindex $clock_ports 0]"
    continue
  }
  lassign [[$flop findITerm CLK] getAvgXY] found x y
  lassign [dict get $free_leaves [$net getName]] leaf_x leaf_y
  set own [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  set rank 1
  set tolerance [ord::microns_to_dbu 1.0]
  dict for {leaf place} $free_leaves {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) < $own - $tolerance} {
      incr rank
    }
  }
  set rank_worst [expr {max($rank_worst, $rank)}]
  puts [format "check-spares: %s on leaf %s, driver %.1f um away (Manhattan), rank %d among free-running leaves" \
    $name [$net getName] [microns $own] $rank]
  if {$rank > 1} {
    lappend problems "$name is not clocked from the nearest free-running leaf"
  }
}
set in_chains 0
foreach flop $flops {
  if {[dict exists $chained [$flop getName]]} {
    incr in_chains
  }
}
puts "check-spares: [llength $flops] spare flops, $used_count in use, $in_chains in scan chains"

# Write the summary and the verdict
file mkdir $out/check_spares
set handle [open $out/check_spares/summary.txt w]
puts $handle "database $database"
puts $handle "groups [dict size $groups]"
puts $handle "spare_cells $spare_count"
puts $handle "free_gates $free_count"
puts $handle "logic_cells $logic"
puts $handle [format "spare_percent %.2f" $percent]
puts $handle [format "farthest_um %.2f" [microns $worst]]
puts $handle "spare_flops [llength $flops]"
puts $handle "spare_flops_used $used_count"
puts $handle "problems [llength $problems]"
foreach problem $problems {
  puts $handle "problem $problem"
}
close $handle
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "check-spares: FAIL $problem"
  }
  puts "check-spares: [llength $problems] problems"
  exit 1
}
puts "check-spares: every check passed"
exit 0
