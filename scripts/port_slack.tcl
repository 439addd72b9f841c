# Port slack at one corner

foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_DESIGN plaice_ie FLOW_BUILD build/plaice_ie} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/lib.tcl

set database [expr {[info exists ::env(OWN_DATABASE)] ? $::env(OWN_DATABASE) : "$flow_build/6_final.odb"}]
set spef [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
set out_dir [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "build/own"}]
set corner [expr {[info exists ::env(PORT_SLACK_CORNER)] ? $::env(PORT_SLACK_CORNER) : ""}]

# Port groups by label, with their direction and the port patterns of constraints/func.sdc
set groups {
  "halo_* inputs"    input  {halo_valid halo_cell[*] halo_record[*] halo_last halo_empty}
  "halo_ready"       output {halo_ready}
  "home_* inputs"    input  {home_valid home_cell[*] home_record[*] home_last home_empty}
  "home_ready"       output {home_ready}
  "force_ready"      input  {force_ready}
  "force_* outputs"  output {force_valid force_index[*] force_x[*] force_y[*] force_z[*]}
  "cfg_* inputs"     input  {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  "cfg_* outputs"    output {cfg_ack cfg_rdata[*]}
  "scan_in 0 to 7"   input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  "scan_in[8]"       input  {scan_in[8]}
  "scan_out 0 to 7"  output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  "scan_out[8]"      output {scan_out[8]}
}

proc say {message} {
  puts "port-slack: $message"
  flush stdout
}

# Find the worst path of one side from or to a list of ports
# The paths come one for each path group, so the worst is taken over all of them.
proc worst_path {direction ports side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    # Skip a path without a required time
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc measure {} {
  global database spef out_dir corner groups

  if {$corner ni {SS TT FF}} {
    error "set PORT_SLACK_CORNER to SS, TT or FF, not '$corner'"
  }
  if {![file readable $database]} {
    error "cannot read $database"
  }

  # Load this corner alone
  # A session with several corners mixes their clock latencies into the port budgets.
  foreach file [concat [liberty_files $corner] [macro_liberty_files]] {
    read_liberty $file
  }
  read_db $database
  say "$corner: read $database, [llength [[ord::get_db_block] getInsts]] instances"
  read_sdc $::flow_sdc

  # Read the routed parasitics where given, else estimate them from the placement
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "cannot read $spef"
    }
    read_spef $spef
    set parasitics "SPEF $spef"
  } else {
    set_wire_estimates
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  say "$corner: parasitics from the $parasitics"

  # Read the constraints again over the built tree
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]
  say "$corner: constraints $::flow_sdc, clocks propagated"

  # Take the worst setup and hold path of every group
  set rows {}
  foreach {label direction patterns} $groups {
    set ports {}
    foreach pattern $patterns {
      # Treat a failed lookup as no match, since a bus pattern of no bus fails in get_ports
      if {[catch {get_ports -quiet -filter "direction == $direction" $pattern} matched] || [llength $matched] == 0} {
        error "$label: no $direction port matches $pattern"
      }
      lappend ports {*}$matched
    }
    set row [list $label $direction [llength $ports]]
    foreach side {max min} {
      set worst [worst_path $direction $ports $side]
      if {$worst eq ""} {
        error "$label: no timed [expr {$side eq "max" ? "setup" : "hold"}] path [expr {$direction eq "input" ? "from" : "to"}] its [llength $ports] ports"
      }
      lappend row [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]
    }
    lappend rows $row
    say [format "%s: %-16s %3d ports, setup %7.1f ps, hold %6.1f ps" $corner $label [llength $ports] [lindex $row 3] [lindex $row 6]]
  }

  # Write the table under a temporary name, then move it into place
  file mkdir $out_dir/port_slack
  set file $out_dir/port_slack/$corner.tsv
  set out [open $file.partial w]
  puts $out [join {group direction ports setup_ps setup_from setup_to hold_ps hold_from hold_to} \t]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
  file rename -force $file.partial $file
  say "$corner: wrote $file"
}

if {[catch {measure} message]} {
  say "$corner: cannot run: $message"
  exit 2
}
exit 0
