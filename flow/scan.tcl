# Scan insertion

# Swap every plain flop for its scan twin, except the synchronizer stages
# The twin takes the flop's own name, so reports and the synchronizer list still match.
# SI loops back to the flop's own output until the chains are stitched.
proc replace_scan_flops {enable_port synchronizer_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set synchronizers {}
  set handle [open $synchronizer_file]
  foreach name [split [read $handle] \n] {
    if {$name ne ""} {
      dict set synchronizers $name 0
    }
  }
  close $handle

  set enable [[$block findBTerm $enable_port] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain_name [string map {\\ ""} $name]
    if {[dict exists $synchronizers $plain_name]} {
      dict set synchronizers $plain_name 1
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} {
      continue
    }

    # Collect the old connections
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }

    # Create the twin in its place
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable
    [$twin findITerm SI] connect [expr {[dict exists $nets QN] ? [dict get $nets QN] : $enable}]
    incr replaced
  }

  # Every listed synchronizer stage must still be there
  set missing [dict keys [dict filter $synchronizers value 0]]
  if {[llength $missing]} {
    error "scan: synchronizer stages not found in the netlist: [lrange $missing 0 4]"
  }
  puts "scan: replaced $replaced flops, kept [dict size $synchronizers] synchronizer stages"
  return $replaced
}

# Mark the nets of each clock, through clock gates, buffers and inverters
proc clock_domains {clock_ports} {
  set block [ord::get_db_block]
  set domains {}
  foreach port $clock_ports {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $domains $net]} {
        continue
      }
      dict set domains $net $port
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^ICG} $master] && $pin eq "CLK"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domains
}

# Drop a net whose loads are gone, with the tie or buffer cells that only drove it
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Output net of a flop, created if the flop drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Stitch the scan flops of each clock into chains by location
# Each chain covers a run of bands across the core, alternating in direction, so that every
# hop is short. The chains of a clock are numbered after those of the clocks before it.
proc stitch_scan_chains {chain_counts input_port output_port} {
  set block [ord::get_db_block]
  set domains [clock_domains [dict keys $chain_counts]]
  set band [ord::microns_to_dbu 5.4]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $domains $clock_net]} {
      error "scan: [$inst getName] is clocked by none of [dict keys $chain_counts]"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops [dict get $domains $clock_net] [list $row $key $inst]
  }

  set chain 0
  dict for {clock count} $chain_counts {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
      set members [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set input [$block findBTerm "$input_port\[$chain\]"]
      set output [$block findBTerm "$output_port\[$chain\]"]
      if {$input eq "NULL" || $output eq "NULL" || [llength $members] == 0} {
        error "scan: chain $chain has no ports or no flops"
      }

      # Scan input port to the first flop
      set previous [$input getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$input_port\[$chain\]"]
        $input connect $previous
      }

      # Flop to flop, then the last flop to the scan output port
      foreach member $members {
        set inst [lindex $member 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
      }
      set old [$output getNet]
      $output disconnect
      $output connect $previous
      remove_dangling $old
      puts "scan: chain $chain on $clock, [llength $members] flops"
      incr chain
    }
  }
}

# Follow a scan port's net through buffers to the net that reaches the chain
proc scan_head_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^BUF} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      error "scan: no scan flop behind [$bterm getName]"
    }
    set net $next
  }
}

# Follow a scan output port back through buffers to the pin that loads the last flop's output
proc scan_tail_load {bterm} {
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: nothing drives [$bterm getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $load
    }
    if {![regexp {^BUF} $master]} {
      error "scan: [$bterm getName] is driven through [$inst getName] ($master)"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

# Drop buffers that drive nothing, and the nets they leave empty
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]]} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

# Stitch the chains again once the clock tree is built
# Each hop between clock groups costs hold buffers, because the two flops' clocks part
# near the root and the derates act on the whole of both paths. The flops are ordered by
# clock group, then by leaf within a group, then by nearest neighbour within a leaf, and
# each chain takes an equal run of that order. A free-running flop's group is the tree
# net above its balance chain. The chains keep their ports, pads and port buffers.
proc restitch_scan_chains {chain_counts} {
  set block [ord::get_db_block]
  set domains [clock_domains [dict keys $chain_counts]]

  # Group the scan flops of each clock by clock group and leaf
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set clock [dict get $domains $leaf]
    set net $leaf
    set group ""
    while {$group eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        set group [$net getName]
      } elseif {[string match ICG* [[$driver getMaster] getName]]} {
        set group [$driver getName]
      } elseif {[string match *_balance_buffer* [$driver getName]]} {
        set net [[$driver findITerm A] getNet]
      } elseif {$net ne $leaf} {
        set group [$net getName]
      } else {
        set net [[$driver findITerm A] getNet]
        set group [$net getName]
      }
    }
    lassign [$inst getLocation] x y
    dict lappend leaves $clock [list $group [$leaf getName] $x $y $inst]
  }

  # Find each chain's head net and tail load before any pin moves
  set chains {}
  set chain 0
  dict for {clock count} $chain_counts {
    for {set index 0} {$index < $count} {incr index} {
      set input [$block findBTerm "scan_in\[$chain\]"]
      set output [$block findBTerm "scan_out\[$chain\]"]
      if {$input eq "NULL" || $output eq "NULL"} {
        error "scan: chain $chain has no ports"
      }
      lappend chains [list $clock [scan_head_net $input] [scan_tail_load $output]]
      incr chain
    }
  }

  # Order each clock's flops: groups in bands across the core, leaves and flops by nearest neighbour
  set band [ord::microns_to_dbu 21.6]
  set orders [dict create]
  set hops [dict create]
  dict for {clock members} $leaves {
    set groups [dict create]
    foreach member $members {
      dict lappend groups [lindex $member 0] $member
    }
    set placed {}
    dict for {group flops} $groups {
      set xs [lmap flop $flops {lindex $flop 2}]
      set ys [lmap flop $flops {lindex $flop 3}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set row [expr {$y / $band}]
      lappend placed [list $row [expr {$row % 2 ? -$x : $x}] $group]
    }
    set order {}
    set at_x 0
    set at_y 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
      set by_leaf [dict create]
      foreach flop [dict get $groups [lindex $entry 2]] {
        dict lappend by_leaf [lindex $flop 1] $flop
      }
      while {[dict size $by_leaf]} {
        set best ""
        set best_distance Inf
        dict for {leaf flops} $by_leaf {
          foreach flop $flops {
            set distance [expr {abs([lindex $flop 2] - $at_x) + abs([lindex $flop 3] - $at_y)}]
            if {$distance < $best_distance} {
              set best $leaf
              set best_distance $distance
            }
          }
        }
        set flops [dict get $by_leaf $best]
        dict unset by_leaf $best
        while {[llength $flops]} {
          set nearest 0
          set nearest_distance Inf
          for {set index 0} {$index < [llength $flops]} {incr index} {
            set flop [lindex $flops $index]
            set distance [expr {abs([lindex $flop 2] - $at_x) + abs([lindex $flop 3] - $at_y)}]
            if {$distance < $nearest_distance} {
              set nearest $index
              set nearest_distance $distance
            }
          }
          set flop [lindex $flops $nearest]
          set flops [lreplace $flops $nearest $nearest]
          lappend order $flop
          set at_x [lindex $flop 2]
          set at_y [lindex $flop 3]
        }
      }
    }
    dict set orders $clock $order
  }

  # Take every scan input off its old predecessor
  dict for {clock order} $orders {
    foreach flop $order {
      [[lindex $flop 4] findITerm SI] disconnect
    }
  }

  # Connect each chain's run of the order
  set chain 0
  set group_hops 0
  set leaf_hops 0
  dict for {clock count} $chain_counts {
    set order [dict get $orders $clock]
    set size [expr {int(ceil([llength $order] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
      set members [lrange $order [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      lassign [lindex $chains $chain] - head tail
      if {![llength $members]} {
        error "scan: chain $chain has no flops"
      }
      set previous $head
      set last ""
      foreach member $members {
        [[lindex $member 4] findITerm SI] connect $previous
        set previous [output_net [lindex $member 4]]
        if {$last ne ""} {
          if {[lindex $last 0] ne [lindex $member 0]} {
            incr group_hops
          } elseif {[lindex $last 1] ne [lindex $member 1]} {
            incr leaf_hops
          }
        }
        set last $member
      }
      $tail disconnect
      $tail connect $previous
      puts "scan: chain $chain on $clock restitched, [llength $members] flops"
      incr chain
    }
  }
  set removed [remove_unloaded_buffers]
  puts "scan: $group_hops hops between clock groups, $leaf_hops between leaves of a group, $removed unloaded buffers removed"
}
