# Placement stage

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] $flow_design pins.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] $flow_design spares.tcl]
set stage_start [clock seconds]

open_stage $flow_build/2_floorplan.odb

# Fix the spare groups in place before the placer runs
insert_spare_cells $spare_mix $spare_flop [lindex $scan_chains 0] $scan_enable_port $spare_pitch $spare_reach

# Place once without the pins
set step_start [clock seconds]
global_placement -skip_io -density $place_density
step_done "placement without pins" $step_start

# Stitch the scan chains by location, then put the pins next to their logic
stitch_scan_chains $scan_chains scan_in scan_out
place_design_pins

# Buffer the ports, so every port drives or loads exactly one cell
buffer_ports

# Timing-driven global placement
set step_start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density
step_done "global placement" $step_start

# Pad each scan input with a run of buffers at its pin
# The port budgets count from the mean clock arrival, and a chain can start at any scan flop,
# the latest of which is clocked 87 ps (slow) and 52 ps (fast) after the budgets' register.
# Without the pad, hold on a scan input rests on the port wire to the first flop, up to 100 um
# long, which the global-route estimate makes slower than extraction finds. Eight buffers give
# about 79 ps at the fast corner, enough for the latest flop with 10 ps to spare and no wire.
set scan_pad_cell BUFx2_ASAP7_75t_L
set scan_pad_length 8
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]]
  set y [ord::dbu_to_microns [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]]
  for {set index 0} {$index < $scan_pad_length} {incr index} {
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $scan_pad_cell -location [list $x $y] \
      -buffer_name scan_pad -net_name scan_pad_net
  }
}
puts "place: padded [llength [get_ports scan_in*]] scan inputs with $scan_pad_length buffers each"

# Repair slew, capacitance, fanout and long wires
set step_start [clock seconds]
estimate_parasitics -placement
repair_design
step_done "design repair" $step_start

# Legalize
set step_start [clock seconds]
detailed_placement
mirror_cells
check_placement -verbose
step_done "detailed placement" $step_start

# Report timing and area
estimate_parasitics -placement
write_stage_reports $flow_build/reports/3_place

# Stop on an unconstrained endpoint or a supply pin off the grid
hold_scan_enable
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  error "place: $unconstrained"
}
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    error "place: $net does not reach every supply pin"
  }
}
puts "place: every endpoint constrained, every supply pin on the grid"

save_stage $flow_build/3_place.odb
step_done placement $stage_start
