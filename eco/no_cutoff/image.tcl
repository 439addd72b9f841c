# Boxes of the patch's layout picture
# Every cell of the patched layout, with the spare cells that the patch uses apart from
# the ones left free, for flow/image.py. The patch's wires come from eco/no_cutoff/report.py.

read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]

# Write one box in microns, grown by a margin on each side
proc write_box {handle kind box {grow 0}} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[ord::dbu_to_microns [$box xMin]] - $grow}] [expr {[ord::dbu_to_microns [$box yMin]] - $grow}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $grow}] [expr {[ord::dbu_to_microns [$box yMax]] + $grow}]]
}

set handle [open $::env(IMAGE_BOXES) w]
write_box $handle die [$block getDieArea]
write_box $handle core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  write_box $handle keepout [$blockage getBBox]
}

# A spare cell is the patch's when one of its pins is on a net that the patch made
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[string match spare_g* $name]} {
    set kind free_spares
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match eco_* [$net getName]]} {
        set kind patch_cells
        incr used
        break
      }
    }
  } else {
    set kind logic
  }
  # Draw the patch's cells 1 um larger on each side, so that they show at the block's scale
  write_box $handle $kind [$inst getBBox] [expr {$kind eq "patch_cells" ? 1.0 : 0}]
}
close $handle
if {!$used} {
  error "image: no spare cell on a net of the patch in $::env(IMAGE_DATABASE)"
}
puts "image: wrote $::env(IMAGE_BOXES), $used cells of the patch"
