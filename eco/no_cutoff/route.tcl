# Patch on the spare cells, routed on the release 1.3 database

source flow/lib.tcl
source flow/report.tcl
source flow/clock_lib.tcl
source flow/plaice_ie/clock.tcl
set stage_start [clock seconds]
set eco_scripts [lmap file {flow/lib.tcl flow/report.tcl flow/clock_lib.tcl flow/plaice_ie/clock.tcl} {file normalize $file}]

# Load the procs of the flow's routed ECO without running it
# That script runs its stage as it is read, so only its proc commands are evaluated, and
# the patch is routed the way the base's own ECO routed its buffers.
set handle [open flow/plaice_ie/eco.tcl]
set command ""
foreach line [split [read $handle] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $handle

# Open the base and keep a record of every net's pins and every cell's place
open_stage $::env(ECO_DATABASE)
set block [ord::get_db_block]
set before [net_pins $block]
set cells_before [cell_places]
file mkdir $flow_build/objects $flow_build/reports

# Write each change onto the spare cells, in order
global_route -start_incremental
foreach gates $::env(ECO_GATES) {
  puts "eco: writing [file tail [file dirname $gates]]"
  source $gates
}

# Stop on any cell that the patch added, removed, moved or resized
set cells_after [cell_places]
if {$cells_after ne $cells_before} {
  error "eco: the patch changed cells, not only connections"
}

# Drop the wires of the nets whose pins changed, and route them again
set changed 0
dict for {name members} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $members} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route"
global_route -end_incremental
save_stage $flow_build/objects/eco_placed.odb
set routed [route_changes objects/eco_placed.odb eco_route 1]
file copy -force $flow_build/$routed $flow_build/5_eco.odb
puts "flow: wrote $flow_build/5_eco.odb"
step_done "routed patch" $stage_start
