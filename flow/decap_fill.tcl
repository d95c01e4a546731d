# Fill step of the routed stages. With DECAP_FILL, decap cells go first into the free sites wherever their Metal1
# keeps the kit's spacing to every routed Metal1 shape, and fill cells take the rest. Nothing is routed again.

# decap cells, largest first
set DECAP_CELLS {sg13g2_decap_8 sg13g2_decap_4}
# The kit's Metal1 spacing rules M1.b, M1.e and M1.f: a shape wider than the first figure (um) keeps the space
# in the third from any shape beside it over a parallel run longer than the second. M1.b holds everywhere.
set DECAP_METAL1_RULES {{0.0 0.0 0.18} {0.3 1.0 0.22} {10.0 10.0 0.6}}
set DECAP_FILL 0

proc fill_free_sites {report} {
  if {$::DECAP_FILL} {
    place_decaps $report
  }
  filler_placement $::FILL_CELLS
}

# Metal1 rectangles of a master in a row of the given orientation, as {x0 y0 x1 y1 width} in database units from
# the cell's origin. The parts inside the row's own rails are left out, because the rails are drawn already.
proc decap_plates {master orient rail} {
  set metal1 [[[ord::get_db] getTech] findLayer Metal1]
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[$master getObstructions]
  set plates {}
  foreach box $boxes {
    if {[$box getTechLayer] ne $metal1} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set y0 [expr {max($y0, $rail)}]
    set y1 [expr {min($y1, $height - $rail)}]
    if {$y1 > $y0} {
      lappend plates [list $x0 $y0 $x1 $y1 $width]
    }
  }
  return $plates
}

# every Metal1 shape that a decap must keep its space from, as {x0 y0 x1 y1 kind}: signal wires, via enclosures and
# patches, pins, macros, and supply shapes outside the rails
proc routed_metal1 {} {
  set block [ord::get_db_block]
  set metal1 [[[ord::get_db] getTech] findLayer Metal1]
  set shapes {}
  set rails {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getBlockVia]
            set via_boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
            lassign [$box getViaXY] x y
            foreach via_box $via_boxes {
              if {[$via_box getTechLayer] eq $metal1} {
                lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                  [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] grid]
              }
            }
          } elseif {[$box getTechLayer] eq $metal1} {
            if {[$box getWireShapeType] eq "FOLLOWPIN"} {
              lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
              lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] grid]
            }
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set via_boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$shape getVia] getBoxes]}]
        lassign [$shape getViaXY] x y
        foreach via_box $via_boxes {
          if {[$via_box getTechLayer] eq $metal1} {
            lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] via]
          }
        }
      } elseif {[$shape getTechLayer] eq $metal1} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [expr {[$iterator isPatch] ? "patch" : "wire"}]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $metal1} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
        }
      }
    }
  }
  # a macro's Metal1 obstruction is taken to fill its outline
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro]
    }
  }

  # supply shapes inside a rail are part of it
  set kept {}
  foreach entry $shapes {
    lassign $entry x0 y0 x1 y1 kind
    if {$kind eq "grid"} {
      set inside 0
      foreach rail $rails {
        lassign $rail rx0 ry0 rx1 ry1
        if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
    }
    lappend kept $entry
  }
  return $kept
}

# Open interval of origin x (database units) at which a plate conflicts with a shape under one rule, or empty. A
# plate spans x + px0 to x + px1. space is the rule's space, run its parallel run (0 for M1.b, which is measured
# as the crow flies).
proc conflict_interval {plate shape space run} {
  lassign $plate px0 py0 px1 py1
  lassign $shape sx0 sy0 sx1 sy1
  set gap_y [expr {max(0, $sy0 - $py1, $py0 - $sy1)}]
  if {$run == 0} {
    if {$gap_y >= $space} {
      return {}
    }
    set reach [expr {sqrt(double($space) * $space - double($gap_y) * $gap_y)}]
    return [list [expr {$sx0 - $reach - $px1}] [expr {$sx1 + $reach - $px0}]]
  }
  set overlap_y [expr {min($py1, $sy1) - max($py0, $sy0)}]
  if {$overlap_y > $run} {
    # side by side, facing edges vertical
    return [list [expr {$sx0 - $space - $px1}] [expr {$sx1 + $space - $px0}]]
  }
  if {$gap_y > 0 && $gap_y < $space} {
    # one over the other, facing edges horizontal: the run is the overlap in x
    set low [expr {$sx0 + $run - $px1}]
    set high [expr {$sx1 - $run - $px0}]
    if {$high > $low} {
      return [list $low $high]
    }
  }
  return {}
}

proc place_decaps {report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rules {}
  foreach rule $::DECAP_METAL1_RULES {
    lappend rules [lmap value $rule {expr {round($value * $dbu)}}]
  }
  set reach [tcl::mathfunc::max {*}[lmap rule $rules {lindex $rule 2}]]

  # free runs of sites in each row
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set base_y [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
  set rail [expr {round(0.22 * $dbu)}]
  set free_sites 0
  foreach row $rows {
    lassign [$row getOrigin] x y
    set index [expr {($y - $base_y) / $row_height}]
    dict lappend rows_at $index [list $row $x [$row getSiteCount] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $base_y) / $row_height))}]
    set last [expr {int(ceil(double([$box yMax] - $base_y) / $row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }
  set runs {}
  dict for {index row_list} $rows_at {
    set cells [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    foreach entry $row_list {
      lassign $entry row x count orient
      set used [lrepeat $count 0]
      foreach cell $cells {
        lassign $cell x0 x1
        set first [expr {max(0, ($x0 - $x) / $site_width)}]
        set last [expr {min($count, ($x1 - $x + $site_width - 1) / $site_width) - 1}]
        for {set k $first} {$k <= $last} {incr k} {
          lset used $k 1
        }
      }
      set start -1
      for {set k 0} {$k <= $count} {incr k} {
        if {$k < $count && [lindex $used $k] == 0} {
          if {$start < 0} {
            set start $k
          }
        } elseif {$start >= 0} {
          lappend runs [list $index $x $orient $start $k]
          incr free_sites [expr {$k - $start}]
          set start -1
        }
      }
    }
  }

  # decap masters, widths in sites and plates by orientation
  set masters {}
  foreach name $::DECAP_CELLS {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "decap: no master $name"
    }
    dict set masters $name sites [expr {[$master getWidth] / $site_width}]
    dict set masters $name object $master
    foreach orient {R0 MX} {
      dict set masters $name $orient [decap_plates $master $orient $rail]
    }
  }

  # Origins that each shape forbids, by row and master. A shape reaches the rows whose plates lie within the
  # largest space of it.
  set forbidden [dict create]
  set shape_count [dict create]
  foreach shape [routed_metal1] {
    lassign $shape sx0 sy0 sx1 sy1 kind
    dict incr shape_count $kind
    set shape_width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
    set first [expr {int(floor(double($sy0 - $reach - $base_y) / $row_height))}]
    set last [expr {int(floor(double($sy1 + $reach - $base_y) / $row_height))}]
    for {set index $first} {$index <= $last} {incr index} {
      if {![dict exists $rows_at $index]} {
        continue
      }
      set row_y [expr {$base_y + $index * $row_height}]
      set local [list $sx0 [expr {$sy0 - $row_y}] $sx1 [expr {$sy1 - $row_y}]]
      set orient [lindex [dict get $rows_at $index] 0 3]
      dict for {name info} $masters {
        foreach plate [dict get $info $orient] {
          foreach rule $rules {
            lassign $rule width run space
            if {$run > 0 && max([lindex $plate 4], $shape_width) <= $width} {
              continue
            }
            set interval [conflict_interval $plate $local $space $run]
            if {$interval ne ""} {
              dict lappend forbidden $index,$name [list {*}$interval $kind]
            }
          }
        }
      }
    }
  }

  # Each run is packed for the most sites, and on a tie for the fewest cells. Capacitance per site differs little
  # between the two cells.
  set placed [dict create]
  set left [dict create]
  set count 0
  set names [dict keys $masters]
  foreach run $runs {
    lassign $run index row_x orient start end
    set length [expr {$end - $start}]
    foreach name $names {
      set allowed($name) [lrepeat $length 1]
      set blocker($name) [lrepeat $length ""]
      set sites [dict get $masters $name sites]
      if {![dict exists $forbidden $index,$name]} {
        continue
      }
      foreach entry [dict get $forbidden $index,$name] {
        lassign $entry low high kind
        set first [expr {int(floor(($low - $row_x) / double($site_width))) + 1 - $start}]
        set last [expr {int(ceil(($high - $row_x) / double($site_width))) - 1 - $start}]
        for {set k [expr {max(0, $first)}]} {$k <= min($last, $length - 1)} {incr k} {
          lset allowed($name) $k 0
          lset blocker($name) $k $kind
        }
      }
    }
    set best [lrepeat [expr {$length + 1}] 0]
    set choice [lrepeat $length ""]
    for {set k [expr {$length - 1}]} {$k >= 0} {incr k -1} {
      set value [lindex $best [expr {$k + 1}]]
      set pick ""
      foreach name $names {
        set sites [dict get $masters $name sites]
        if {$k + $sites <= $length && [lindex $allowed($name) $k]} {
          set candidate [expr {$sites + [lindex $best [expr {$k + $sites}]]}]
          if {$candidate > $value} {
            set value $candidate
            set pick $name
          }
        }
      }
      lset best $k $value
      lset choice $k $pick
    }
    set smallest [lindex $names end]
    set smallest_sites [dict get $masters $smallest sites]
    set k 0
    while {$k < $length} {
      set name [lindex $choice $k]
      if {$name ne ""} {
        set inst [odb::dbInst_create $block [dict get $masters $name object] DECAP_[incr count]]
        $inst setOrient $orient
        $inst setLocation [expr {$row_x + ($start + $k) * $site_width}] [expr {$base_y + $index * $row_height}]
        $inst setPlacementStatus PLACED
        dict incr placed $name
        incr k [dict get $masters $name sites]
        continue
      }
      # why the site is left to fill
      if {$length < $smallest_sites} {
        set cause "run shorter than $smallest"
      } else {
        set cause "packing remainder"
        for {set origin [expr {max(0, $k - $smallest_sites + 1)}]} \
            {$origin <= min($k, $length - $smallest_sites)} {incr origin} {
          if {![lindex $allowed($smallest) $origin]} {
            set cause "Metal1 space to [lindex $blocker($smallest) $origin]"
            break
          }
        }
      }
      dict incr left $cause
      incr k
    }
  }

  # summary
  set decap_sites 0
  dict for {name number} $placed {
    incr decap_sites [expr {$number * [dict get $masters $name sites]}]
  }
  set site_area [expr {double($site_width) * $row_height / $dbu / $dbu}]
  set lines {}
  lappend lines [format "decap: %d free sites in %d runs, %.4f mm2" $free_sites [llength $runs] \
    [expr {$free_sites * $site_area * 1e-6}]]
  dict for {kind number} $shape_count {
    lappend lines [format "decap: %d routed Metal1 shapes of kind %s" $number $kind]
  }
  dict for {name number} $placed {
    lappend lines [format "decap: %d %s placed" $number $name]
  }
  lappend lines [format "decap: %d sites, %.4f mm2 (%.1f%% of the free area)" $decap_sites \
    [expr {$decap_sites * $site_area * 1e-6}] [expr {100.0 * $decap_sites / max(1, $free_sites)}]]
  foreach cause [lsort [dict keys $left]] {
    lappend lines [format "decap: %d sites left to fill, %s" [dict get $left $cause] $cause]
  }
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
