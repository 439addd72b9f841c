# plaice_ie routed ECO

source [file join [file dirname [info script]] .. lib.tcl]
source [file join [file dirname [info script]] .. report.tcl]
source [file join [file dirname [info script]] .. clock_lib.tcl]
source [file join [file dirname [info script]] clock.tcl]
set stage_start [clock seconds]
set eco_script [file normalize [info script]]
set eco_scripts [list [file normalize [file join [file dirname [info script]] .. lib.tcl]] \
  [file normalize [file join [file dirname [info script]] .. report.tcl]] \
  [file normalize [file join [file dirname [info script]] .. clock_lib.tcl]] \
  [file normalize [file join [file dirname [info script]] clock.tcl]]]

# Rename every net that shares its name with an instance
# SPEF writes a net's inner nodes as NET:N, which a reader takes for pin N of the
# instance of that name, and the net's parasitics are then dropped.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

# Record the pins of every signal net, with the master and place of each cell
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Count the register and RAM clock pins over a slew bound, and name the worst of them all
# A zero limit makes slow_clock_nets list every sink of the trees. A tree without sinks
# or a pin without a slew stops the stage, since the count would then read as clean.
proc slow_clock_pins {limit} {
  set pins 0
  set over 0
  set worst 0
  set worst_pin ""
  foreach repair [slow_clock_nets $::clock_ports 0] {
    foreach iterm [lindex $repair 2] {
      set pin [sta_pin $iterm]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= 0} {
        error "eco: no slew at [get_full_name $pin]"
      }
      incr pins
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {!$pins} {
    error "eco: no register or RAM clock pins below $::clock_ports"
  }
  puts [format "eco: %d register and RAM clock pins over %g ps, worst %.1f ps at %s" $over $limit $worst $worst_pin]
  return $over
}

# Run commands in an openroad session of its own, with the procs of this script
# A session's memory is not given back to the system until it ends, so the steps that
# take the most run apart from this one, which keeps the repaired netlist.
proc run_session {args} {
  set lines {}
  foreach script $::eco_scripts {
    lappend lines [list source $script]
  }
  foreach name {hold_routed_nets release_held_nets set_aside_guides restore_guides \
      route_unrouted_nets finish_eco rename_instance_nets slow_clock_pins} {
    lappend lines [list proc $name [info args $name] [info body $name]]
  }
  lappend lines {*}$args
  # A script read from standard input goes on after an error, so the whole script runs
  # under catch, and an error ends the session with a failure.
  set script "if {\[catch [list [join $lines \n]] message\]} {puts stderr \"eco: session failed: \$message\"; exit 1}"
  exec openroad -exit -no_splash -no_init -threads [thread_count] << $script >@ stdout 2>@ stderr
}

# Set a net's guides aside, and put them back
proc set_aside_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return [list $net $guides]
}

proc restore_guides {record} {
  lassign $record net guides
  foreach guide $guides {
    lassign $guide layer via_layer box congested to_term
    [odb::dbGuide_create $net $layer $via_layer $box $congested] setIsConnectedToTerm $to_term
  }
}

# Hold every routed net as special wiring of its own, and give it back
# The detailed router's first passes visit every tile that holds routed wires, so that
# on this block they cost a whole route whatever the change: over 15 GB before a fifth
# of the first pass, with one buffer inserted or none. Held nets are fixed shapes to
# the router, which then routes the unrouted nets alone. While held, a net's wire is
# detached, since the router rewrites the wire of every net that it reads, and its
# guides are set aside; the stored access points are dropped, since the router's
# writer follows them into pins that it no longer analyses.
proc hold_routed_nets {block} {
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] STRIPE
        }
      }
    }
    # Patches (RECT) are offsets from the point before them, in the wire's raw data
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      }
    }
    if {[llength $patches]} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3} {
          set layer [$decoder getLayer]
        } elseif {$opcode == 4 || $opcode == 5} {
          lassign [$decoder getPoint] x y
        } elseif {$opcode == 8} {
          set patches [lassign $patches patch]
          lassign $patch x1 y1 x2 y2
          odb::dbSBox_create $swire $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
            [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] STRIPE
        }
      }
    }
    lappend held [list [set_aside_guides $net] $wire]
    $wire detach
    $net setSpecial
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  return $held
}

proc release_held_nets {held} {
  foreach record $held {
    lassign $record guides wire
    set net [lindex $guides 0]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco: the router wired the held net [$net getName]"
    }
    $wire attach $net
    restore_guides $guides
  }
}

# Route the westmost of some shares of the unrouted nets, with every routed net held
# The shares split the nets by the centre of their guides. The nets named in reroute
# lose their wires first.
proc route_unrouted_nets {database result shares reroute drc_report end_iter} {
  open_stage $::flow_build/$database
  set block [ord::get_db_block]
  foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to reroute"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set centres {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || ![llength [$net getGuides]]} {
      continue
    }
    set x0 Inf
    set x1 -Inf
    foreach guide [$net getGuides] {
      set x0 [expr {min($x0, [[$guide getBox] xMin])}]
      set x1 [expr {max($x1, [[$guide getBox] xMax])}]
    }
    lappend centres [list $net [expr {($x0 + $x1) / 2}]]
  }
  set centres [lsort -real -index 1 $centres]
  set count [expr {[llength $centres] / $shares}]
  set aside {}
  foreach record [lrange $centres $count end] {
    lappend aside [set_aside_guides [lindex $record 0]]
  }
  set held [hold_routed_nets $block]
  puts "eco: routing $count nets, [llength $aside] left for later, [llength $held] held"
  detailed_route -output_drc $::flow_build/$drc_report -droute_end_iter $end_iter -verbose 1
  release_held_nets $held
  foreach record $aside {
    restore_guides $record
  }
  puts "eco: [detailed_route_num_drvs] routing violations left on them"
  save_stage $::flow_build/$result
}

# Name the signal nets of a router's violation report
proc marker_nets {drc_report} {
  set nets {}
  if {[file exists $drc_report]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} [read_file $drc_report]] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  return [lsort -unique $nets]
}

# Write the routed ECO, once its timing passes on parasitics extracted again
# Extraction reorders the wires of its session too, so the database is written first
# and moved into place only once timing passes.
proc finish_eco {database} {
  open_stage $::flow_build/$database
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
  global_connect
  write_db $::flow_build/5_eco.odb.partial
  extract_routed_parasitics $::flow_build/5_eco.spef
  follow_clock_tree
  write_stage_reports $::flow_build/reports/5_eco
  set failing {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set slack [worst_slack -corner $corner -$side]
      puts [format "eco: %s WNS at %-4s %8.1f ps" $check $corner $slack]
      if {$slack < 0} {
        lappend failing "$check at $corner"
      }
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set slow [slow_clock_pins $::clock_slew_limit_routed]
  if {[llength $failing] || $electrical || $slow} {
    error "eco: [join $failing {, }] failing, $electrical slew or capacitance violations and $slow clock pins over $::clock_slew_limit_routed ps after the repair, $::flow_build/5_eco.odb not written"
  }
  file rename -force $::flow_build/5_eco.odb.partial $::flow_build/5_eco.odb
  puts "flow: wrote $::flow_build/5_eco.odb"
}

# Clock arrival at a pin at the slow corner, midway between the early and the late
# arrival so that the derates cancel, in ps
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        continue
      }
      if {$corner eq "slow"} {
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $found $side]} {
          set time [expr {$side eq "min" ? min($time, [dict get $found $side]) : max($time, [dict get $found $side])}]
        }
        dict set found $side $time
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "eco: no clock arrival at the slow corner at [get_full_name $pin]"
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# Worst setup slack over some pins of the registers behind some clock pins
proc register_slack {clock_iterms directions} {
  set worst Inf
  foreach clock $clock_iterms {
    foreach iterm [[$clock getInst] getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ni $directions
          || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set slack [get_property [sta_pin $iterm] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Median delay of some clock buffers at the slow corner, from input to output
proc buffer_delay {insts} {
  if {![llength $insts]} {
    error "eco: no clock buffer to measure a stage delay on"
  }
  set delays [lsort -real [lmap inst $insts {expr {[slow_arrival [sta_pin [$inst findITerm Y]]] - [slow_arrival [sta_pin [$inst findITerm A]]]}}]]
  return [lindex $delays [expr {[llength $delays] / 2}]]
}

# Plan the balance of a clock's groups on the current parasitics
# The free-running leaves were balanced to the gated registers on placement estimates,
# and their chains of small buffers slow down most once routed, so a free-running leaf
# loses stages of its chain until it ends at or below the latest gated register and its
# mean is nearest the gated registers' mean. A gated group that was delayed at the tree
# stage likewise loses delay buffers while it ends above that mean. The window then ends
# at the latest register that these steps leave, which nothing here can make earlier, and
# a gated group that starts below the window gets delay buffers in front of its gate.
# No group leaves the window, and a step is left out where the paths that it slows would
# keep less setup slack than the floor. Returns the gates with their delay buffers to add,
# the chain stages to take out and the step's delay.
proc plan_balance {port window floor} {
  set block [ord::get_db_block]

  # Run the arrival search, since the path iterators only read the timing graph
  worst_slack -max
  worst_slack -min

  # Collect the gated groups and the free-running leaves
  set root [[$block findBTerm $port] getNet]
  set groups {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        set sinks {}
        foreach leaf [tree_leaves [[$inst findITerm GCLK] getNet]] {
          lappend sinks {*}[lindex $leaf 1]
        }
        if {[llength $sinks]} {
          lappend groups [list gate $inst $sinks]
        }
      }
    }
  }
  foreach leaf [tree_leaves $root] {
    lappend groups [list leaf {*}$leaf]
  }
  if {![llength $groups]} {
    return {}
  }

  # Measure the groups and the latest gated register
  set gated_upper -Inf
  set gated {}
  set measured {}
  foreach group $groups {
    lassign $group kind owner sinks
    set times [lmap iterm $sinks {slow_arrival [sta_pin $iterm]}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$kind eq "gate"} {
      set gated_upper [expr {max($gated_upper, $late)}]
      lappend gated {*}$times
    }
    lappend measured [list $kind $owner $sinks $early $late $mean]
  }
  if {$gated_upper == -Inf} {
    return {}
  }
  set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]

  # Find the chain stages above each free-running leaf, nearest the registers first
  # A chain stage drives the next stage alone, as a delay buffer drives its gate.
  set chains {}
  set stages {}
  foreach group $measured {
    lassign $group kind owner sinks early late mean
    if {$kind ne "leaf"} {
      continue
    }
    set chain {}
    set driver [net_driver $owner]
    set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    while {$inst ne "" && [string match *_balance_buffer* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set feeder [net_driver $input]
      if {$feeder eq "NULL"} {
        break
      }
      set inst [$feeder getInst]
      set loads [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match *_balance_buffer* [$inst getName]]} {
        lappend chain $inst
      }
    }
    dict set chains $owner $chain
    lappend stages {*}$chain
  }
  if {![llength $stages]} {
    puts "eco: $port has no balance chain to measure a step on, left as it is"
    return {}
  }
  set step [buffer_delay $stages]

  # Find the delay buffers in front of each gate, nearest the gate first
  # A new delay buffer is taken to delay its gate as much as those already in place.
  set delay_buffers {}
  foreach group $measured {
    lassign $group kind owner
    if {$kind ne "gate"} {
      continue
    }
    set chain {}
    set input [[$owner findITerm CLK] getNet]
    while {[set feeder [net_driver $input]] ne "NULL" && [string match *gate_delay* [[$feeder getInst] getName]]} {
      if {[llength [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] != 1} {
        break
      }
      lappend chain [$feeder getInst]
      set input [[[$feeder getInst] findITerm A] getNet]
    }
    dict set chains $owner $chain
    lappend delay_buffers {*}$chain
  }
  set delay_step [expr {[llength $delay_buffers] ? [buffer_delay $delay_buffers] : $step}]

  # Take chain stages out of the free-running leaves that end late or sit above the gated mean
  set gated_lower [expr {$gated_upper - $window}]
  set removals {}
  set moves {}
  set upper -Inf
  foreach group $measured {
    lassign $group kind owner sinks early late mean
    if {$kind ne "leaf"} {
      continue
    }
    set count 0
    if {($late > $gated_upper || $mean > $gated_mean) && [llength [dict get $chains $owner]]} {
      set chain [dict get $chains $owner]
      set count [expr {max(int(ceil(($late - $gated_upper) / $step)), int(round(($mean - $gated_mean) / $step)))}]
      set count [expr {min($count, int(floor(($early - $gated_lower) / $step)), [llength $chain])}]
      set slack [register_slack $sinks INPUT]
      set count [expr {max(0, min($count, int(floor(($slack - $floor) / $step))))}]
      puts [format "eco: leaf %s at %.1f to %.1f ps, capture slack %.1f ps, %d of %d chain stages out" \
        [$owner getName] $early $late $slack $count [llength $chain]]
      if {$count > 0} {
        lappend removals {*}[lrange $chain 0 [expr {$count - 1}]]
      }
    }
    dict set moves $owner [expr {-$count * $step}]
    set upper [expr {max($upper, $late - $count * $step)}]
  }

  # Close the window on the latest register that stays, and bring the gated groups into it
  set upper [expr {max($upper, $gated_upper)}]
  set lower [expr {$upper - $window}]
  puts [format "eco: %s window %.1f to %.1f ps, gated mean %.1f ps, chain stage %.1f ps, delay buffer %.1f ps" \
    $port $lower $upper $gated_mean $step $delay_step]
  set delays {}
  foreach group $measured {
    lassign $group kind owner sinks early late mean
    if {$kind ne "gate"} {
      continue
    }
    set count 0
    if {$early < $lower} {
      set count [expr {min(int(ceil(($lower - $early) / $delay_step)), int(floor(($upper - $late) / $delay_step)))}]
      set slack [register_slack $sinks OUTPUT]
      set count [expr {max(0, min($count, int(floor(($slack - $floor) / $delay_step))))}]
      puts [format "eco: gate %s at %.1f to %.1f ps, launch slack %.1f ps, %d delay buffers" \
        [$owner getName] $early $late $slack $count]
      if {$count > 0} {
        lappend delays $owner $count
      }
      dict set moves $owner [expr {$count * $delay_step}]
    } elseif {$mean > $gated_mean && [llength [dict get $chains $owner]]} {
      set chain [dict get $chains $owner]
      set count [expr {min(int(round(($mean - $gated_mean) / $delay_step)), int(floor(($early - $lower) / $delay_step)), [llength $chain])}]
      set slack [register_slack [concat $sinks [list [$owner findITerm CLK]]] INPUT]
      set count [expr {max(0, min($count, int(floor(($slack - $floor) / $delay_step))))}]
      puts [format "eco: gate %s at %.1f to %.1f ps, capture slack %.1f ps, %d of %d delay buffers out" \
        [$owner getName] $early $late $slack $count [llength $chain]]
      if {$count > 0} {
        lappend removals {*}[lrange $chain 0 [expr {$count - 1}]]
      }
      dict set moves $owner [expr {-$count * $delay_step}]
    }
  }

  # Report the registers' arrivals that the plan expects
  set low Inf
  set high -Inf
  set total 0.0
  set registers 0
  foreach group $measured {
    lassign $group kind owner sinks early late mean
    set move [expr {[dict exists $moves $owner] ? [dict get $moves $owner] : 0.0}]
    set low [expr {min($low, $early + $move)}]
    set high [expr {max($high, $late + $move)}]
    set total [expr {$total + ($mean + $move) * [llength $sinks]}]
    incr registers [llength $sinks]
  }
  puts [format "eco: %s plan of %d delay buffers and %d stages out expects %.1f to %.1f ps, mean %.1f ps, at %d registers" \
    $port [tcl::mathop::+ 0 {*}[dict values $delays]] [llength $removals] $low $high [expr {$total / $registers}] $registers]
  return [list $delays $removals $step]
}

# Apply a balance plan
proc apply_balance {port plan} {
  lassign $plan delays removals
  set block [ord::get_db_block]
  foreach {gate count} $delays {
    set clock [$gate findITerm CLK]
    lassign [$clock getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
      add_clock_buffer $::clock_chain_buffer ${port}_eco_gate_delay_[incr ::clock_cells_added] [$clock getNet] [list $clock] \
        [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  foreach inst $removals {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Legalize the new and resized cells only
proc legalize_changes {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Record the master and place of every cell
proc cell_places {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Report the new and resized cells
proc report_changes {cells_before} {
  set added {}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
      dict incr added $master
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
      incr resized
    }
  }
  set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
  puts "eco: $added_count cells added ([join [lmap {master count} $added {format "%d %s" $count $master}] {, }]), $resized resized"
}

# Drop the wires of every net whose pins changed or moved, and place the fillers again
proc drop_changed_wires {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name members} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: $changed nets to reroute"
  global_route -end_incremental
  filler_placement [fill_cells]
  return $changed
}

# Route the changed nets around the others, in shares from west to east
# Even with the others held, the router keeps a whole pass of tiles' work at once: the
# 1,066 nets of 533 hold buffers took it over 15 GB, and a third of them 10 GB. Each
# share runs in a session of its own, with those routed before it held. Both nets of
# every violation left are then routed again, with the rest held. Returns the routed
# database.
proc route_changes {database prefix parts} {
  set reports {}
  for {set part 1} {$part <= $parts} {incr part} {
    run_session [list route_unrouted_nets $database objects/${prefix}_part$part.odb [expr {$parts - $part + 1}] {} \
      reports/${prefix}_drc_part$part.rpt 4]
    set database objects/${prefix}_part$part.odb
    lappend reports $::flow_build/reports/${prefix}_drc_part$part.rpt
  }
  set round 0
  while {[llength [set nets [lsort -unique [concat {*}[lmap report $reports {marker_nets $report}]]]]]} {
    if {[incr round] > 3} {
      error "eco: routing violations left on [llength $nets] nets after [expr {$round - 1}] rounds, see [lindex $reports end]"
    }
    puts "eco: rerouting [llength $nets] nets of the violations left"
    run_session [list route_unrouted_nets $database objects/${prefix}_round$round.odb 1 $nets \
      reports/${prefix}_drc_round$round.rpt 16]
    set database objects/${prefix}_round$round.odb
    set reports [list $::flow_build/reports/${prefix}_drc_round$round.rpt]
  }
  puts "eco: 0 routing violations left"
  return $database
}

# Open a routed database with parasitics extracted in a session of its own
# Extraction orders every wire of its database again, and the detailed router reads
# the reordered wires as shorts, spacing and min-area errors: 4,067 in one 4 um tile
# that had none, and 757,608 markers in the first pass after hold buffering. This
# session keeps the wires as routed, and reads the SPEF that the other one writes.
# A SPEF that this stage wrote for the same database is read again.
proc open_extracted {database} {
  set spef [file rootname $database].spef
  set step_start [clock seconds]
  open_stage $::flow_build/$database
  rename_instance_nets
  if {![file exists $::flow_build/$spef]} {
    run_session [list open_stage $::flow_build/$database] rename_instance_nets \
      [list extract_routed_parasitics $::flow_build/$spef]
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_build/$spef
  }
  follow_clock_tree
  step_done "extraction" $step_start
}

# Run a phase of the ECO in an openroad session of its own
# Each phase opens a routed database, so that it times on that database's extraction.
proc run_phase {phase round database} {
  set ::env(ECO_PHASE) $phase
  set ::env(ECO_ROUND) $round
  set ::env(ECO_INPUT) $database
  exec openroad -exit -no_splash -no_init -threads [thread_count] $::eco_script >@ stdout 2>@ stderr
}

# The ECO runs in phases, each in a session of its own: rounds of clock balance, then
# rounds of repair, each routed and extracted before the next one reads it. A
# session keeps the one database that it opens, and its memory is not given back until
# it ends.
set eco_phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "stage"}]
set eco_balance_rounds 2
set eco_repair_rounds 3
set port_hold_margin 5.0
set port_hold_offset 1.5

file mkdir $flow_build/objects $flow_build/reports
if {$eco_phase eq "stage"} {
  foreach file [concat [list $flow_build/5_route.spef] [glob -nocomplain $flow_build/objects/5_eco_*]] {
    file delete $file
  }
  set database 5_route.odb
  for {set round 1} {$round <= $eco_balance_rounds} {incr round} {
    run_phase balance $round $database
    if {![file exists $flow_build/objects/5_eco_balance$round.odb]} {
      break
    }
    set database objects/5_eco_balance$round.odb
  }
  for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    run_phase repair $round $database
    if {![file exists $flow_build/objects/5_eco_repair$round.odb]} {
      break
    }
    set database objects/5_eco_repair$round.odb
  }
  set step_start [clock seconds]
  run_session [list finish_eco $database]
  step_done "extraction" $step_start
  step_done eco $stage_start
  exit
}

set database $::env(ECO_INPUT)
set round $::env(ECO_ROUND)
open_extracted $database
set block [ord::get_db_block]
if {$database eq "5_route.odb"} {
  write_stage_reports $flow_build/reports/5_route
}

# Balance the clock groups, routed before the next round plans or the repair reads them
# The new clock nets have no parasitics until they are routed, so a repair that read
# them at once would see the delayed groups' clocks early: hold into the delayed home
# and halo entries then came out 2 ps short at the fast corner. The routing of the changed
# nets also moves groups that the plan left alone, by up to 1.7 ps in one build.
if {$eco_phase eq "balance"} {
  set step_start [clock seconds]
  set plans {}
  set balance_steps 0
  foreach port $clock_ports {
    set plan [plan_balance $port $clock_skew_window $clock_setup_floor]
    dict set plans $port $plan
    lassign $plan delays removals
    incr balance_steps [expr {[tcl::mathop::+ 0 {*}[dict values $delays]] + [llength $removals]}]
  }
  if {!$balance_steps} {
    puts "eco: balance round $round, nothing to change"
    exit
  }
  puts "eco: balance round $round, $balance_steps steps"
  remove_fillers
  set before [net_pins $block]
  set cells_before [cell_places]
  global_route -start_incremental
  dict for {port plan} $plans {
    apply_balance $port $plan
  }
  legalize_changes $cells_before
  report_changes $cells_before
  drop_changed_wires $before
  save_stage $flow_build/objects/5_eco_balance${round}_placed.odb
  step_done "balance round $round" $step_start
  set step_start [clock seconds]
  set routed [route_changes objects/5_eco_balance${round}_placed.odb 5_eco_balance$round 1]
  file copy -force $flow_build/$routed $flow_build/objects/5_eco_balance$round.odb
  step_done "routing of balance round $round" $step_start
  exit
}

if {$eco_phase ne "repair"} {
  error "eco: unknown phase $eco_phase"
}

# Repair in rounds, each routed and extracted before the next one reads it
# Routing a round's changes moves its neighbours' wires too: in a trial the hold buffers
# of the first round rerouted a net beside the halo_record[9] input, whose wire lost
# 5.3 fF of coupling and its path into the halo entry 9.5 ps of hold (+14.2 to +4.7 ps).
# A round runs while any check fails, hold at fast is under the repair margin, or hold
# from an input port at fast is under the margin and the 1.39 ps that sign-off reads
# those paths lower (see below), and leaves the database as it is otherwise.
set failing 0
foreach corner {slow fast} {
  foreach side {max min} {
    if {[worst_slack -corner $corner -$side] < 0} {
      incr failing
    }
  }
}
set hold_fast [worst_slack -corner fast -min]
set port_paths [find_timing_paths -from [all_inputs] -path_delay min -corner fast]
if {![llength $port_paths]} {
  error "eco: no hold path from an input port"
}
set hold_port [tcl::mathfunc::min {*}[lmap path $port_paths {get_property $path slack}]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set slow [slow_clock_pins $clock_slew_limit_routed]
if {!$failing && !$electrical && !$slow && $hold_fast >= $hold_margin && $hold_port >= $hold_margin + $port_hold_offset} {
  puts [format "eco: repair round %d, nothing to repair (hold WNS at fast %.1f ps, %.1f ps from input ports)" $round $hold_fast $hold_port]
  exit
}
puts [format "eco: repair round %d, %d failing checks, %d slew or capacitance violations, %d slow clock pins, hold WNS at fast %.1f ps, %.1f ps from input ports" \
  $round $failing $electrical $slow $hold_fast $hold_port]
set repair_round $round

remove_fillers
set before [net_pins $block]
set cells_before [cell_places]

# Repair on the extracted parasitics
# Buffer removal and pin swaps are left out, so that every change shows as a new or
# resized cell and its nets can be found for rerouting.
set step_start [clock seconds]
global_route -start_incremental

# Hold the clock pins to the routed bound ahead of the other repairs
# Sizing keeps a net's extracted parasitics, and a split leaves the edited nets with none,
# so rounds go on only while they size drivers alone. Routing then checks what is left.
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  lassign [repair_clock_slew $clock_ports $clock_slew_limit_routed $clock_buffers $clock_gate_sizes eco_slew] slow_pins resized split
  puts "eco: slew round $round, $slow_pins clock pins over $clock_slew_limit_routed ps, $resized drivers sized up, $split split"
  if {$split || !$resized} {
    break
  }
}

repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_pin_swap -verbose

# Repair hold with a larger margin into the registers that capture input ports
# Port budgets count from the register nearest the mean clock arrival, which sign-off
# finds with one corner loaded and the flow with both. On the build of 1a9c71c sign-off
# read every hold path from an input port 1.39 ps below the flow at FF, and every other
# path within 0.05 ps. While the repair runs, the registers that capture an input port
# within the margin carry 5 ps more hold uncertainty. Their nets are long and run side
# by side, and the repair reads a new buffer's nets without wires: in a trial, routing a
# second round of 10 hold buffers took a halo port path from the repair's +9 ps to +5.0 ps.
set handle [open constraints/common.sdc]
set found [regexp -line {^set_clock_uncertainty -hold (\S+)} [read $handle] -> uncertainty]
close $handle
if {!$found} {
  error "eco: no hold uncertainty in constraints/common.sdc"
}
set port_captures {}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$hold_margin + $port_hold_margin}]] {
  lappend port_captures [get_property $path endpoint_clock_pin]
}
set port_captures [lsort -unique $port_captures]
puts "eco: [llength $port_captures] registers capture input ports with less than [expr {$hold_margin + $port_hold_margin}] ps of hold at fast"
if {[llength $port_captures]} {
  set_clock_uncertainty -hold [expr {$uncertainty + $port_hold_margin}] $port_captures
}
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap -verbose
if {[llength $port_captures]} {
  unset_clock_uncertainty -hold $port_captures
}
step_done "repair" $step_start

legalize_changes $cells_before
report_changes $cells_before
set changed [drop_changed_wires $before]
save_stage $flow_build/objects/5_eco_repair${repair_round}_placed.odb

# Route the changed nets, in shares of at most 150
set step_start [clock seconds]
set routed [route_changes objects/5_eco_repair${repair_round}_placed.odb 5_eco_repair$repair_round \
  [expr {max(1, int(ceil($changed / 150.0)))}]]
file copy -force $flow_build/$routed $flow_build/objects/5_eco_repair$repair_round.odb
step_done "incremental routing" $step_start
