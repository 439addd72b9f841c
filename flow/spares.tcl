# Spare cells

# Width of a master in database units
proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return [$master getWidth]
}

# Distance from a point to a box, all in database units
proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  set dx [expr {max($x1 - $x, 0, $x - $x2)}]
  set dy [expr {max($y1 - $y, 0, $y - $y2)}]
  return [expr {hypot($dx, $dy)}]
}

# Free spans of each row, between the fixed cells that stand in it
proc row_spans {block} {
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set edges [list [$box xMin]]
    if {[dict exists $blocked [$box yMin]]} {
      foreach cell [lsort -integer -index 0 [dict get $blocked [$box yMin]]] {
        lassign $cell left right
        if {$right > [$box xMin] && $left < [$box xMax]} {
          lappend edges [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]
        }
      }
    }
    lappend edges [$box xMax]
    foreach {left right} $edges {
      if {$right > $left} {
        lappend spans [list [$box yMin] [$box yMax] $left $right [[$row getSite] getWidth]]
      }
    }
  }
  return $spans
}

# Nearest place for a group of the given width, clear of the groups already placed
# The group's box keeps a site of space on either side of every other group.
proc spare_site {spans x y width taken} {
  set best {}
  foreach span $spans {
    lassign $span bottom top left right site
    if {$right - $left < $width + 2 * $site} {
      continue
    }
    set center [expr {($bottom + $top) / 2}]
    set low [expr {$left + $site}]
    set high [expr {$right - $site - $width}]
    set start [expr {min(max($x - $width / 2, $low), $high)}]
    set start [expr {$left + (($start - $left) / $site) * $site}]
    if {$start < $low} {
      incr start $site
    }
    set box [list $start $bottom [expr {$start + $width}] $top]
    set clear 1
    foreach other $taken {
      lassign $other ox1 oy1 ox2 oy2
      if {$oy1 == $bottom && $start < $ox2 + $site && $start + $width + $site > $ox1} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set distance [expr {hypot($start + $width / 2 - $x, $center - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $box]
    }
  }
  if {$best eq ""} {
    error "spares: no free row near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  return [lindex $best 1]
}

# Plan the group boxes: a square grid, moved off the RAMs and the keep-out, and groups
# added where a row point would still lie beyond the planned reach
proc plan_spare_groups {block width pitch reach} {
  set spans [row_spans $block]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $pitch]
  set reach [ord::microns_to_dbu $reach]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

  set groups {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend groups [spare_site $spans [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $width $groups]
    }
  }
  set gridded [llength $groups]

  # Sample every row at a step of one micron and cover the points left over
  set step [ord::microns_to_dbu 1.0]
  foreach span $spans {
    lassign $span bottom top left right
    set y [expr {($bottom + $top) / 2}]
    for {set x $left} {$x <= $right} {incr x $step} {
      set covered 0
      foreach box $groups {
        if {[box_distance $x $y $box] <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend groups [spare_site $spans $x $y $width $groups]
      }
    }
  }
  puts [format "spares: %d groups, %d on a %.1f um grid and %d added for cover" [llength $groups] $gridded \
    [ord::dbu_to_microns $pitch] [expr {[llength $groups] - $gridded}]]
  return $groups
}

# Create the spare groups, each fixed in one row with its own ties
# Gate inputs are tied low. The spare flop takes the free-running clock root, so that the tree
# hangs it on the nearest leaf, and the scan enable, so that stitching puts it in a chain.
proc insert_spare_cells {mix flop clock_port enable_port pitch reach} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set suffix _ASAP7_75t_[lindex $::vt_flavors 0]
  set cells [concat [list TIELOx1 TIEHIx1 $flop] $mix]
  set width 0
  foreach cell $cells {
    incr width [master_width $cell$suffix]
  }
  set clock [[$block findBTerm $clock_port] getNet]
  set enable [[$block findBTerm $enable_port] getNet]

  set count 0
  set number 0
  foreach box [plan_spare_groups $block $width $pitch $reach] {
    set group [format spare_g%02d $number]
    lassign $box x bottom
    set orientation ""
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $bottom} {
        set orientation [$row getOrient]
      }
    }
    set low [odb::dbNet_create $block ${group}_lo]
    set high [odb::dbNet_create $block ${group}_hi]
    set index 0
    foreach cell $cells {
      set master [$db findMaster $cell$suffix]
      set name [format %s_%s_%d $group [string tolower [regsub {x[0-9p]+$} $cell ""]] $index]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orientation
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr index
      incr count
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch -glob $cell,$pin {
          TIELO*,L { $iterm connect $low }
          TIEHI*,H { $iterm connect $high }
          SDF*,CLK { $iterm connect $clock }
          SDF*,SE { $iterm connect $enable }
          SDF*,SI { $iterm connect $low }
          SDF*,D { $iterm connect $low }
          default {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }
    }
    incr number
  }

  # Connect the supplies before the gates are marked, since global_connect skips marked cells
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "spares: inserted $count cells in $number groups of [llength $cells]"
}
