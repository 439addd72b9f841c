# Slack of the patch's paths at one corner
# The patch's cells are the spare cells that drive a net of the patch (eco_*), and the
# spare flops that take one at their data input. A free flop whose scan enable moved onto
# a patch net is not one of them.
# For each, the worst setup and hold path through its output, or for the spare flop the
# worst path into its data pin and out of it, on the routed parasitics. Cells on the
# scan enable are timed in shift mode, since func mode holds scan_en by case analysis.

foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_DESIGN plaice_ie FLOW_BUILD build/eco/plaice_ie} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/lib.tcl

set database $::env(PATHS_DATABASE)
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set out_dir $::env(PATHS_OUT)
set corner $::env(PATHS_CORNER)
set mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]

proc say {message} {
  puts "eco-paths: $message"
  flush stdout
}

# Worst path of one side through or into a pin, as slack, start and end
proc worst {option pin side} {
  set worst ""
  foreach path [find_timing_paths $option $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no timed [expr {$side eq "max" ? "setup" : "hold"}] path $option [get_full_name $pin]"
  }
  return $worst
}

proc measure {} {
  global database spef out_dir corner mode

  if {$corner ni {SS TT FF}} {
    error "set PATHS_CORNER to SS, TT or FF, not '$corner'"
  }
  if {$mode ni {func shift}} {
    error "set PATHS_MODE to func or shift, not '$mode'"
  }
  foreach file [concat $database $spef] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Load this corner alone
  foreach file [concat [liberty_files $corner] [macro_liberty_files]] {
    read_liberty $file
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # Read the routed parasitics where given, else estimate them from the placement
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
  } else {
    set_wire_estimates
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  say "$corner: read $database, parasitics from the $parasitics, $mode mode, clocks propagated"

  # Buffers and inverters on the scan enable
  set block [ord::get_db_block]
  set enable_cells {}
  set queue [list [[$block findBTerm $::scan_enable_port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        dict set enable_cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }

  # The patch's cells of this mode
  set cells {}
  set other_mode 0
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL" && [string match eco_* [$net getName]] && ([$iterm isOutputSignal] || $pin eq "D")} {
        if {[dict exists $enable_cells [$inst getName]] == ($mode eq "shift")} {
          lappend cells $inst
        } else {
          incr other_mode
        }
        break
      }
    }
  }
  say "$corner: $other_mode spare cells of the patch are timed in the other mode"
  if {![llength $cells]} {
    error "no spare cell on a net of the patch in $mode mode"
  }

  set rows {}
  foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set probes [list "into D" -to [get_pins $name/D] "from CLK" -from [get_pins $name/CLK]]
    } else {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [get_pins $name/[[$iterm getMTerm] getName]]
        }
      }
      set probes [list "through output" -through $output]
    }
    foreach {label option pin} $probes {
      set setup [worst $option $pin max]
      set hold [worst $option $pin min]
      lappend rows [list $name [regsub {_ASAP7_75t_.*$} $master ""] $label \
        [format %.1f [lindex $setup 0]] {*}[lrange $setup 1 2] [format %.1f [lindex $hold 0]] {*}[lrange $hold 1 2]]
    }
  }

  # Write the table under a temporary name, then move it into place
  file mkdir $out_dir
  set file $out_dir/paths_${corner}_$mode.tsv
  set out [open $file.partial w]
  puts $out [join {cell kind paths setup_ps setup_from setup_to hold_ps hold_from hold_to} \t]
  foreach row [lsort -real -index 3 $rows] {
    puts $out [join $row \t]
  }
  close $out
  file rename -force $file.partial $file
  set setup [lindex [lsort -real -index 3 $rows] 0]
  set hold [lindex [lsort -real -index 6 $rows] 0]
  say [format "%s %s: %d spare cells, worst setup %.1f ps (%s to %s), worst hold %.1f ps (%s to %s)" $corner $mode \
    [llength $cells] [lindex $setup 3] {*}[lrange $setup 4 5] [lindex $hold 6] {*}[lrange $hold 7 8]]
  say "$corner: wrote $file"
}

if {[catch {measure} message]} {
  say "$corner: cannot run: $message"
  exit 2
}
exit 0
