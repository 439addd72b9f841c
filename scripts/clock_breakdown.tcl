# Clock tree and hold buffer breakdown

foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_DESIGN plaice_ie FLOW_BUILD build/plaice_ie} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/lib.tcl

set database [expr {[info exists ::env(OWN_DATABASE)] ? $::env(OWN_DATABASE) : "$flow_build/6_final.odb"}]
set spef [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
set out_dir [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "build/own"}]
set corner [expr {[info exists ::env(BREAKDOWN_CORNER)] ? $::env(BREAKDOWN_CORNER) : ""}]
set power_table [expr {[info exists ::env(BREAKDOWN_POWER)] ? $::env(BREAKDOWN_POWER) : ""}]
set clock_name clk

# A register's clock group is the clock gate nearest above it, or free where there is none.
# BREAKDOWN_POWER names a table of power by instance (instance, cell, internal, switching,
# leakage and total, in W), as the sign-off power run writes it.

proc say {message} {
  puts "clock-breakdown: $message"
  flush stdout
}

# Report lines, written out at the end
set report {}
proc line {{text ""}} {
  lappend ::report $text
}

# Median and range of a list of numbers
proc stats {values} {
  if {![llength $values]} {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
  return [list $count [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end] $mean]
}

proc stats_text {values} {
  lassign [stats $values] count low median high mean
  if {!$count} {
    return "none"
  }
  return [format "%5d  min %6.1f  median %6.1f  max %6.1f  mean %6.1f" $count $low $median $high $mean]
}

# Name of a database object for the timer
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc iterm_pin {iterm} {
  return [get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# Clock arrival at a pin, midway between the early and the late arrival, in ps
set arrival_cache [dict create]
proc arrival {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::arrival_cache $name]} {
    return [dict get $::arrival_cache $name]
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    error "no clock arrival at $name"
  }
  set time [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0}]
  dict set ::arrival_cache $name $time
  return $time
}

# Role of a cell in the clock network, from its master and the name the flow gave it
proc clock_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  } elseif {[string match *_balance_buffer* $name]} {
    return balance
  } elseif {[string match *_gate_delay_* $name]} {
    return gate_delay
  } elseif {[string match gate_leaf_* $name]} {
    return gate_leaf
  } elseif {[string match *_ram_delay_* $name]} {
    return ram_delay
  } elseif {[string match *_ram_* $name]} {
    return ram_driver
  } elseif {[string match *_slew_* $name]} {
    return slew
  } elseif {[string match clkload* $name]} {
    return dummy_load
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return tree
  }
  return other
}

# Driver of a net, as an instance terminal, or NULL for a port or no driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock path of a net, from the port down: a list of the cells that drive it, upward
set path_cache [dict create]
proc net_path {net} {
  if {[dict exists $::path_cache $net]} {
    return [dict get $::path_cache $net]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set path {}
  } else {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock cell [$inst getName] has no clock input"
    }
    set path [concat [net_path [$input getNet]] [list $inst]]
  }
  dict set ::path_cache $net $path
  return $path
}

# Clock group of a path: the name of the nearest clock gate, or free
proc path_group {path} {
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $path $index]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [plain [$inst getName]]
    }
  }
  return free
}

proc check_inputs {} {
  global database spef corner power_table
  if {$corner ni {SS TT FF}} {
    error "set BREAKDOWN_CORNER to SS, TT or FF, not '$corner'"
  }
  if {![file readable $database]} {
    error "cannot read $database"
  }
  if {$spef ne "" && ![file readable $spef]} {
    error "cannot read $spef"
  }
  if {$power_table ne "" && ![file readable $power_table]} {
    error "cannot read $power_table"
  }
}

proc measure {} {
  global database spef corner power_table clock_name out_dir

  check_inputs
  foreach file [concat [liberty_files $corner] [macro_liberty_files]] {
    read_liberty $file
  }
  read_db $database
  set block [ord::get_db_block]
  read_sdc $::flow_sdc
  if {$spef ne ""} {
    read_spef $spef
    set parasitics $spef
  } else {
    set_propagated_clock [all_clocks]
    set_wire_estimates
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
      set parasitics "global routes"
    } else {
      estimate_parasitics -placement
      set parasitics "placement estimates"
    }
  }
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  hold_scan_enable
  # Arrivals are read off the timing graph, so time the design first
  worst_slack -max
  worst_slack -min
  say "read $database at $corner, parasitics from $parasitics"
  line "Clock tree and hold buffer breakdown at $corner"
  line "database $database, parasitics from $parasitics"
  line "generated by scripts/clock_breakdown.tcl"
  line

  # Registers and RAMs of the clock, and the clock path of each
  set port_net [[$block findBTerm $clock_name] getNet]
  set registers {}
  set rams {}
  set clock_cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend rams $iterm
      }
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [net_path [$iterm getNet]]
    set top [expr {[llength $path] ? [[[lindex $path 0] findITerm [expr {[string match ICG* [[[lindex $path 0] getMaster] getName]] ? "CLK" : "A"}]] getNet] : [$iterm getNet]}]
    if {$top ne $port_net} {
      continue
    }
    lappend registers $iterm
  }
  if {![llength $registers]} {
    error "no register is clocked from $clock_name"
  }
  foreach iterm [concat $registers $rams] {
    foreach inst [net_path [$iterm getNet]] {
      dict set clock_cells $inst [clock_role $inst]
    }
  }
  say "[llength $registers] registers and [llength $rams] RAMs on $clock_name"

  # Cells of the clock network by role, and dummy loads that hang on it
  foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]} {
      dict set clock_cells $inst dummy_load
    }
  }
  set role_counts [dict create]
  set role_masters [dict create]
  dict for {inst role} $clock_cells {
    dict incr role_counts $role
    dict incr role_masters "$role [[$inst getMaster] getName]"
  }
  line "1. Clock network cells of $clock_name by role"
  foreach role {tree gate gate_leaf gate_delay balance ram_driver ram_delay slew dummy_load other} {
    if {![dict exists $role_counts $role]} {
      continue
    }
    set masters {}
    foreach key [lsort [dict keys $role_masters "$role *"]] {
      lappend masters "[lindex $key 1] [dict get $role_masters $key]"
    }
    line [format "  %-11s %5d  %s" $role [dict get $role_counts $role] [join $masters {, }]]
  }
  line

  # Stages from the port to each register
  set depths [dict create]
  set register_data {}
  foreach iterm $registers {
    set path [net_path [$iterm getNet]]
    set roles [lmap inst $path {clock_role $inst}]
    set key [format "%d cells: %s" [llength $path] [join $roles " > "]]
    dict incr depths $key
    lappend register_data [list $iterm $path [path_group $path] [arrival [iterm_pin $iterm]]]
  }
  line "2. Clock paths from the port to the registers (cells from the port down)"
  foreach key [lsort -dictionary [dict keys $depths]] {
    line [format "  %5d registers  %s" [dict get $depths $key] $key]
  }
  line

  # Arrivals: gated against free-running registers, balance chains
  set gated {}
  set free {}
  set by_balance [dict create]
  set group_arrivals [dict create]
  set leaf_arrivals [dict create]
  foreach entry $register_data {
    lassign $entry iterm path group time
    if {$group eq "free"} {
      lappend free $time
      set chain [llength [lsearch -all [lmap inst $path {clock_role $inst}] balance]]
      dict lappend by_balance $chain $time
    } else {
      lappend gated $time
    }
    dict lappend group_arrivals $group $time
    dict lappend leaf_arrivals [[$iterm getNet] getName] $time
  }
  set all [concat $gated $free]
  lassign [stats $all] count low median high mean
  line "3. Register clock arrivals at $corner (ps, midway between early and late)"
  line [format "  all registers   %s  skew %.1f" [stats_text $all] [expr {$high - $low}]]
  line [format "  gated           %s" [stats_text $gated]]
  line [format "  free-running    %s" [stats_text $free]]
  foreach chain [lsort -integer [dict keys $by_balance]] {
    line [format "    %d balance buffers %s" $chain [stats_text [dict get $by_balance $chain]]]
  }
  line

  # Clock gates: arrival at the gate, the gate's own delay and the tree below it
  set gate_rows {}
  set gate_in {}
  set gate_delay {}
  set below {}
  set gate_means {}
  set gate_spread {}
  foreach inst [lsort -unique [dict keys [dict filter $clock_cells value gate]]] {
    set name [plain [$inst getName]]
    if {![dict exists $group_arrivals $name]} {
      continue
    }
    set in [arrival [iterm_pin [$inst findITerm CLK]]]
    set out [arrival [iterm_pin [$inst findITerm GCLK]]]
    lassign [stats [dict get $group_arrivals $name]] count low med high mean
    lappend gate_in $in
    lappend gate_delay [expr {$out - $in}]
    lappend below [expr {$mean - $out}]
    lappend gate_means $mean
    lappend gate_spread [expr {$high - $low}]
    set net [[$inst findITerm GCLK] getNet]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    lappend gate_rows [list $name [[$inst getMaster] getName] $count $fanout $in [expr {$out - $in}] [expr {$mean - $out}] $low $high]
  }
  line "4. Clock gates of $clock_name ([llength $gate_rows] with registers)"
  line "  arrival at CLK  [stats_text $gate_in]"
  line "  CLK to GCLK     [stats_text $gate_delay]"
  line "  GCLK to regs    [stats_text $below]"
  line "  group mean      [stats_text $gate_means]"
  line "  group spread    [stats_text $gate_spread]"
  line "  the five earliest and the five latest groups (registers, gate fanout, CLK, gate delay, tree below, range):"
  set sorted [lsort -real -index 7 $gate_rows]
  foreach row [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
    lassign $row name master count fanout in delay tree low high
    line [format "    %-52s %-20s %4d %3d  %6.1f %6.1f %6.1f  %6.1f..%6.1f" $name $master $count $fanout $in $delay $tree $low $high]
  }
  line

  # Leaves: the spread of arrivals on one net, and the spread of leaf means
  set leaf_spread {}
  set leaf_means {}
  set leaf_sizes {}
  dict for {leaf times} $leaf_arrivals {
    lassign [stats $times] count low med high mean
    lappend leaf_spread [expr {$high - $low}]
    lappend leaf_means $mean
    lappend leaf_sizes $count
  }
  line "5. Leaves (nets that drive registers' clock pins)"
  line "  registers       [stats_text $leaf_sizes]"
  line "  spread on a net [stats_text $leaf_spread]"
  line "  leaf mean       [stats_text $leaf_means]"
  line

  # The earliest and the latest register, stage by stage
  set ordered [lsort -real -index 3 $register_data]
  line "6. Clock path of the earliest and the latest register (arrival at each cell's output)"
  foreach entry [list [lindex $ordered 0] [lindex $ordered end]] {
    lassign $entry iterm path group time
    line [format "  %s/CLK at %.1f ps, group %s" [plain [[$iterm getInst] getName]] $time $group]
    set previous 0.0
    foreach inst $path {
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      set at [arrival [iterm_pin [$inst findITerm $output]]]
      line [format "    %-10s %-22s %6.1f (+%5.1f)  %s" [clock_role $inst] [[$inst getMaster] getName] $at [expr {$at - $previous}] [plain [$inst getName]]]
      set previous $at
    }
    line [format "    %-10s %-22s %6.1f (+%5.1f)" register CLK $time [expr {$time - $previous}]]
  }
  line

  # RAMs: lead on their launching registers, and the registers below the nets that drive them
  line "7. RAM clocks: arrival, mean arrival of the registers that launch into the RAM, lead"
  set ram_nets [dict create]
  foreach iterm $rams {
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && $input ne $iterm} {
        lappend inputs [iterm_pin $input]
      }
    }
    set times {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {![$start is_top_level_port] && [get_property $start is_register_clock]} {
        lappend times [arrival $start]
      }
    }
    set at [arrival [iterm_pin $iterm]]
    lassign [stats $times] count low med high mean
    line [format "  %-48s %6.1f  launch mean %6.1f of %4d  lead %5.1f" [plain [$inst getName]] $at $mean $count [expr {$mean - $at}]]
    set path [net_path [$iterm getNet]]
    foreach cell $path {
      if {[clock_role $cell] eq "ram_driver"} {
        set input [[$cell findITerm A] getNet]
        dict lappend ram_nets $input [plain [$inst getName]]
      }
    }
  }
  set on_ram_nets {}
  set elsewhere {}
  foreach entry $register_data {
    lassign $entry iterm path group time
    set hit 0
    foreach inst $path {
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      if {[dict exists $ram_nets [$input getNet]]} {
        set hit 1
      }
    }
    if {[dict exists $ram_nets [$iterm getNet]]} {
      set hit 1
    }
    if {$hit} {
      lappend on_ram_nets $time
    } else {
      lappend elsewhere $time
    }
  }
  line "  registers below a net that drives a RAM: [stats_text $on_ram_nets]"
  line "  other registers:                         [stats_text $elsewhere]"
  line

  # Hold buffers, grouped into chains that end on loads other than hold buffers
  set holds [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set holds $inst 1
    }
  }
  set heads {}
  dict for {inst dummy} $holds {
    set input [[$inst findITerm A] getNet]
    set driver [net_driver $input]
    if {$driver eq "NULL" || ![dict exists $holds [$driver getInst]]} {
      lappend heads $inst
    }
  }
  set group_of [dict create]
  foreach entry $register_data {
    lassign $entry iterm path group time
    dict set group_of [plain [[$iterm getInst] getName]] [list $group [[$iterm getNet] getName] $time]
  }
  set classes [dict create]
  set relations [dict create]
  set relation_skew [dict create]
  set rows {}
  set counted 0
  foreach head $heads {
    set members 0
    set loads {}
    set queue [list $head]
    while {[llength $queue]} {
      set queue [lassign $queue inst]
      incr members
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dict exists $holds [$iterm getInst]]} {
          lappend queue [$iterm getInst]
        } else {
          lappend loads [iterm_pin $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [get_ports [$bterm getName]]
      }
    }
    incr counted $members

    # The endpoint with the least hold slack below the chain, and its worst path
    set endpoints {}
    foreach load $loads {
      if {[$load is_top_level_port]} {
        lappend endpoints $load
        continue
      }
      set cell [get_property [$load instance] ref_name]
      set master [[ord::get_db] findMaster $cell]
      if {[$master isSequential] || [$master isBlock]} {
        lappend endpoints $load
      } else {
        lappend endpoints {*}[get_fanout -from $load -endpoints_only -flat]
      }
    }
    set worst ""
    foreach path [find_timing_paths -to $endpoints -path_delay min -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      set class "no timed endpoint"
      set relation "none"
      set skew ""
    } else {
      set end [get_property $worst endpoint]
      set start [get_property $worst startpoint]
      if {[$end is_top_level_port]} {
        set class "output port"
      } else {
        set cell [get_property [$end instance] ref_name]
        set pin [get_property $end lib_pin_name]
        if {[[[ord::get_db] findMaster $cell] isBlock]} {
          set class "RAM input"
        } elseif {$pin eq "SI"} {
          set class "scan input"
        } elseif {$pin eq "D"} {
          set class "register data"
        } else {
          set class "register $pin"
        }
      }
      set skew ""
      if {[$start is_top_level_port]} {
        set relation "from an input port"
      } elseif {$class eq "output port"} {
        set relation "to an output port"
      } else {
        set launch [plain [get_full_name [$start instance]]]
        set capture [plain [get_full_name [$end instance]]]
        if {![dict exists $group_of $launch]} {
          set relation "from a RAM"
        } elseif {![dict exists $group_of $capture]} {
          set relation "into a RAM"
        } else {
          lassign [dict get $group_of $launch] launch_group launch_leaf launch_time
          lassign [dict get $group_of $capture] capture_group capture_leaf capture_time
          set skew [expr {$capture_time - $launch_time}]
          if {$launch_leaf eq $capture_leaf} {
            set relation "same leaf"
          } elseif {$launch_group eq $capture_group} {
            set relation [expr {$launch_group eq "free" ? "free to free, other leaf" : "same gate, other leaf"}]
          } elseif {$launch_group eq "free"} {
            set relation "free to gated"
          } elseif {$capture_group eq "free"} {
            set relation "gated to free"
          } else {
            set relation "gate to other gate"
          }
        }
      }
    }
    dict incr classes $class $members
    dict incr relations "$class|$relation" $members
    if {$skew ne ""} {
      dict lappend relation_skew $relation $skew
    }
    lappend rows [list [plain [$head getName]] $members $class $relation $skew]
  }
  if {$counted != [dict size $holds]} {
    error "hold chains hold $counted buffers, but the database has [dict size $holds]"
  }
  line "8. Hold buffers: [dict size $holds] in [llength $heads] chains, by the endpoint with the least hold slack below each chain"
  foreach class [lsort [dict keys $classes]] {
    line [format "  %-20s %5d" $class [dict get $classes $class]]
    foreach key [lsort [dict keys $relations "$class|*"]] {
      line [format "    %-32s %5d" [lindex [split $key |] 1] [dict get $relations $key]]
    }
  }
  line "  capture less launch clock arrival on those paths (ps), by relation:"
  foreach relation [lsort [dict keys $relation_skew]] {
    line [format "    %-26s %s" $relation [stats_text [dict get $relation_skew $relation]]]
  }
  line

  # Power by role
  if {$power_table ne ""} {
    set handle [open $power_table]
    set header [gets $handle]
    if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
      error "unexpected header in $power_table: $header"
    }
    set roles [dict create]
    dict for {inst role} $clock_cells {
      dict set roles [plain [$inst getName]] "clock $role"
    }
    dict for {inst dummy} $holds {
      dict set roles [plain [$inst getName]] "hold buffer"
    }
    set sums [dict create]
    set total 0.0
    set rows_read 0
    while {[gets $handle text] >= 0} {
      set fields [split $text \t]
      if {[llength $fields] != 6} {
        error "unparsed line in $power_table: $text"
      }
      lassign $fields name cell internal switching leakage sum
      incr rows_read
      if {[dict exists $roles $name]} {
        set role [dict get $roles $name]
      } elseif {[string match spare_g* $name]} {
        set role [expr {[string match SDF* $cell] ? "spare flop" : "spare gate"}]
      } else {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
          error "$power_table names cell $cell, which no LEF defines"
        }
        if {[$master isBlock]} {
          set role "RAM"
        } elseif {[$master isSequential]} {
          set role "register"
        } else {
          set role "other logic"
        }
      }
      dict set sums $role [expr {([dict exists $sums $role] ? [dict get $sums $role] : 0.0) + $sum}]
      set total [expr {$total + $sum}]
    }
    close $handle
    if {!$rows_read} {
      error "$power_table has no rows"
    }
    line "9. Power by role from $power_table ($rows_read instances, mW)"
    foreach role [lsort [dict keys $sums]] {
      line [format "  %-22s %7.2f" $role [expr {1e3 * [dict get $sums $role]}]]
    }
    line [format "  %-22s %7.2f" total [expr {1e3 * $total}]]
    line [format "  %-22s %7.2f" "total less RAMs" [expr {1e3 * ($total - ([dict exists $sums RAM] ? [dict get $sums RAM] : 0.0))}]]
    line
  }

  file mkdir $out_dir
  set text_file $out_dir/clock_breakdown_$corner.txt
  set handle [open $text_file w]
  puts $handle [join $::report \n]
  close $handle
  set handle [open $out_dir/hold_chains_$corner.tsv w]
  puts $handle "head\tbuffers\tclass\trelation\tcapture_less_launch_ps"
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
  puts [join $::report \n]
  say "wrote $text_file"
}

if {[catch {measure} message]} {
  say "FAIL $message"
  exit 1
}
