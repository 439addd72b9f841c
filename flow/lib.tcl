# Flow library

set flow_home $::env(FLOW_HOME)
set flow_platform $flow_home/platforms/asap7
set flow_build $::env(FLOW_BUILD)
set flow_design $::env(FLOW_DESIGN)
set flow_scripts [file dirname [info script]]
source [file join [file dirname [info script]] $flow_design setup.tcl]

# List the Liberty files of one corner (SS, TT or FF)
proc liberty_files {corner} {
  set files {}
  foreach vt $::vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::flow_platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $::flow_platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  return $files
}

proc macro_liberty_files {} {
  return [list $::flow_platform/lib/NLDM/fakeram_256x64.lib $::flow_platform/lib/NLDM/fakeram_32x46.lib]
}

proc lef_files {} {
  set files [list $::flow_platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $::vt_flavors {
    lappend files $::flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $::flow_platform/lef/fakeram_256x64.lef $::flow_platform/lef/fakeram_32x46.lef
  return $files
}

# Read the technology, cells and macros, with Liberty at the slow and fast corners
proc read_views {{with_lef 1}} {
  if {$with_lef} {
    foreach file [lef_files] {
      read_lef $file
    }
  }
  define_corners slow fast
  foreach file [concat [liberty_files SS] [macro_liberty_files]] {
    read_liberty -corner slow $file
  }
  foreach file [concat [liberty_files FF] [macro_liberty_files]] {
    read_liberty -corner fast $file
  }
}

# Keep repair to the cells that synthesis could use, scan flops in place of plain ones
proc apply_dont_use {} {
  foreach pattern $::repair_dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Wire parasitics for estimates before routing
# Once a clock wire layer is set, clock nets take that layer's resistance in place of
# the platform's average, which is close to that of M2.
proc set_wire_estimates {} {
  source $::flow_platform/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_routing_layer-$::max_routing_layer
}

# Open the previous stage's database with views and constraints
proc open_stage {database} {
  read_views 0
  read_db $database
  read_sdc $::flow_sdc
  free_scan_enable
  apply_dont_use
  set_wire_estimates
}

# Repair hold, with a larger margin on the RAM inputs
# repair_timing takes one margin, so the RAM clock pins carry the difference as extra hold
# uncertainty while it runs.
proc repair_hold {} {
  set ram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ram_clocks [get_pins "[string map {\\ ""} [$inst getName]]/clk"]
    }
  }
  set handle [open constraints/common.sdc]
  set found [regexp -line {^set_clock_uncertainty -hold (\S+)} [read $handle] -> uncertainty]
  close $handle
  if {!$found} {
    error "flow: no hold uncertainty in constraints/common.sdc"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $::ram_hold_margin - $::hold_margin}] $ram_clocks
  repair_timing -hold -hold_margin $::hold_margin -verbose
  unset_clock_uncertainty -hold $ram_clocks
}

# Read the constraints again once the clock tree is built
# The port budgets then count from the register nearest the mean clock arrival at each
# corner, so parasitics must be estimated or read first.
proc follow_clock_tree {} {
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  free_scan_enable
}

# Extract the routed parasitics and read them into each corner
# The platform has one set of rules, so both corners read the same file.
proc extract_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# List the filler and decap cells, widest first
proc fill_cells {} {
  set cells {}
  foreach stem {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend cells ${stem}_ASAP7_75t_[lindex $::vt_flavors 0]
  }
  return $cells
}

# Route in detail within the layers of set_wire_estimates
proc route_details {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
}

# Free the scan enable that the functional SDC holds at 0
# Repair and buffer_ports skip a constant net, which would leave the enable's fanout
# of every scan flop unbuffered. Reports hold it at 0 again.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports $::scan_enable_port]
}

# Mirror cells for wire length in a session of its own
# optimize_mirroring breaks ties in an order that follows the session's history, so two
# runs of the tree stage from one placement ended with one hold buffer flipped apart. In a
# session that has only read the database it repeats exactly, so the cells are mirrored
# there and the orientations copied back.
proc mirror_cells {} {
  set input $::flow_build/objects/mirror_input.odb
  set output $::flow_build/objects/mirror_orients.txt
  file mkdir [file dirname $input]
  file delete -force $output
  write_db $input
  exec env MIRROR_INPUT=$input MIRROR_OUTPUT=$output openroad -exit -no_splash -no_init -threads 1 \
    $::flow_scripts/mirror.tcl >@ stdout 2>@ stderr
  set block [ord::get_db_block]
  set handle [open $output]
  set flipped 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> name orientation]} {
      error "flow: unparsed mirroring line: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "flow: mirroring names $name, which the database lacks"
    }
    if {[$inst getOrient] ne $orientation} {
      set location [$inst getLocation]
      $inst setOrient $orientation
      $inst setLocation {*}$location
      incr flipped
    }
  }
  close $handle
  file delete $input
  puts "flow: mirrored $flipped cells"
}

# Write a database under a temporary name, then move it into place
proc save_stage {database} {
  write_db $database.partial
  file rename -force $database.partial $database
  puts "flow: wrote $database"
}

# Print the elapsed time of a step
proc step_done {label start} {
  puts [format "flow: %s done in %.1f min" $label [expr {([clock seconds] - $start) / 60.0}]]
}
