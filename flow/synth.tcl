# Synthesis

yosys -import
source [file join [file dirname [info script]] lib.tcl]

# List the objects of a selection
proc selected {args} {
  return [lsearch -all -inline -not [split [tee -q -s result.string select {*}$args] \n] {}]
}

# Escape a name for use in a selection pattern
proc escaped {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

set top [expr {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne "" ? $::env(SYNTH_TOP) : $design_top}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$flow_build/synth.v"}]
set reports $flow_build/reports
file mkdir $reports
set cell_libraries [liberty_files SS]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file [concat $cell_libraries [macro_liberty_files]] {
  lappend liberty_args -liberty $file
}

# Read cells and macros as black boxes
foreach file [concat $cell_libraries [macro_liberty_files]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Elaborate
puts "synth: reading [llength $::env(RTL_FILES)] RTL files, top $top"
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the units and the stall cause copies as modules
# Each copy must stay a register of its own, and opt_merge folds equal registers once flat.
set units [selected -list-mod $top/c:* %M A:blackbox %d]
setattr -mod -set keep_hierarchy 1 {*}$units
set copies [selected -list-mod stall_causes*]
if {[llength $copies]} {
  setattr -mod -set keep_hierarchy 1 {*}$copies
}
puts "synth: [llength $units] units under $top"

# Generic synthesis
set synth_args [list -top $top -flatten -extra-map $flow_home/platforms/common/lcu_kogge_stone.v]
if {$synth_skip_generic_abc} {
  lappend synth_args -noabc
}
synth {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map full and half adders to kit cells
if {$synth_adder_cells} {
  extract_fa
  techmap -map $flow_platform/yoSys/cells_adders_[lindex $vt_flavors 0].v
  techmap
  opt -fast -purge
}

# Map flops, then logic
dfflibmap -liberty [lsearch -inline $cell_libraries *SEQ*] {*}$dont_use_args
opt
setundef -zero
set abc_constraints $flow_build/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $flow_home/scripts/$synth_abc_script.script {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D $synth_period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Fold the stall cause copies into their units
if {[llength $copies]} {
  setattr -mod -unset keep_hierarchy {*}$copies
}
flatten
opt_clean

# Report cells by unit
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args
set handle [open $reports/synth_units.txt w]
puts $handle [format "%-36s %-20s %8s %10s" instance unit cells area_um2]
set total_cells 0
set total_area 0.0
set unit_count 0
foreach module $units {
  set cells [selected -list [escaped $module]/c:*]
  regexp {Chip area for module [^:]*: ([0-9.]+)} [tee -q -s result.string stat {*}$liberty_args [escaped $module]] -> area
  foreach instance [selected -list $top/t:[escaped $module]] {
    puts $handle [format "%-36s %-20s %8d %10.1f" [lindex [split $instance /] end] [lindex [split $module \$] 0] [llength $cells] $area]
    incr total_cells [llength $cells]
    incr unit_count
    set total_area [expr {$total_area + $area}]
  }
}
set own_cells [expr {[llength [selected -list $top/c:*]] - $unit_count}]
puts $handle [format "%-36s %-20s %8d" (top) $top $own_cells]
close $handle
puts "synth: units hold $total_cells cells, [format %.0f $total_area] um2"

# Flatten and write the netlist
# Number the mapped cells and wires of each unit, so that they keep its prefix once flat
sort
foreach module $units {
  yosys rename -enumerate -pattern _%_ [escaped $module]
}
setattr -mod -unset keep_hierarchy {*}$units
flatten
opt_clean -purge
set leftover [selected -list-mod * A:blackbox %d]
if {$leftover ne [list $top]} {
  error "synth: modules left after flattening: [lrange $leftover 0 4]"
}
check -assert -mapped
tee -q -o $reports/synth_flat_stat.txt stat {*}$liberty_args

# List the synchronizer stages, which keep their plain flops
set handle [open $flow_build/synchronizers.txt w]
foreach module $synchronizer_modules {
  foreach cell [selected -list $top/t:*DFF* $top/a:src=*$module.sv:* %i] {
    puts $handle [lindex [split $cell /] end]
  }
}
close $handle

sort
write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: wrote $netlist"
