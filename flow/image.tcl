# Layout picture boxes

read_db $::env(FLOW_BUILD)/3_place.odb
set block [ord::get_db_block]

# Name the picture group of a cell: its unit, with the configuration units together
proc picture_group {name} {
  set unit [lindex [split [string map {\\ ""} $name] .] 0]
  switch -glob $unit {
    g_lane* { return "lane_[string index $unit 7]" }
    g_ram* { return record_ram }
    u_config* - u_reset_sync { return configuration }
    spare_g* { return spares }
    u_* { return [string range $unit 2 end] }
    default { return buffers }
  }
}

# Write one box in microns
proc write_box {handle kind box} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set handle [open $::env(FLOW_BUILD)/3_place.boxes w]
write_box $handle die [$block getDieArea]
write_box $handle core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  write_box $handle keepout [$blockage getBBox]
}

# Cells by unit, with macros and taps apart
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind [picture_group [$inst getName]]
  }
  write_box $handle $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      write_box $handle pin $box
    }
  }
}
close $handle
puts "flow: wrote $::env(FLOW_BUILD)/3_place.boxes"
