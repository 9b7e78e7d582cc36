# VDDG region supply and membership

# Put every cell that lies in the region on VDDG: the fence's members, taps and any other cell placed there
proc vddg_connect_supply {label} {
  set block [ord::get_db_block]
  set region [$block findRegion vddg]
  set box [lindex [$region getBoundaries] 0]
  set vddg [$block findNet VDDG]
  set vdd [$block findNet VDD]
  set on_vddg 0
  set misplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set supply [$inst findITerm VDD]
    if {$supply eq "NULL"} {
      continue
    }
    set inside 0
    if {[$inst isPlaced]} {
      set location [$inst getBBox]
      set x [expr {([$location xMin] + [$location xMax]) / 2}]
      set y [expr {([$location yMin] + [$location yMax]) / 2}]
      set inside [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
    }
    set member [expr {[$inst getGroup] ne "NULL"}]
    if {$inside || ($member && ![$inst isPlaced])} {
      if {[$supply getNet] ne $vddg} {
        $supply disconnect
        $supply connect $vddg
      }
      incr on_vddg
    } elseif {[$supply getNet] ne $vdd} {
      $supply disconnect
      $supply connect $vdd
    }
    if {$member && [$inst isPlaced] && !$inside} {
      incr misplaced
    }
  }
  puts "$label: $on_vddg cells on VDDG, $misplaced members of the fence placed outside it"
  if {$misplaced} {
    utl::error FLW 930 "$label: $misplaced cells of u_gated lie outside the VDDG region"
  }
}

# Add to the fence each buffer that repair put inside the region on a net driven from the fence, so that it stays
# on VDDG. Buffers outside the region are left to vddg_pull_in_buffers, which runs after every later repair.
proc vddg_adopt_buffers {label} {
  set block [ord::get_db_block]
  set group [$block findGroup vddg]
  set region [lindex [[$block findRegion vddg] getBoundaries] 0]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$region xMin] || $x >= [$region xMax] || $y <= [$region yMin] || $y >= [$region yMax]} {
        continue
      }
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$input eq "" || $input eq "NULL"} {
        continue
      }
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq $group} {
          $group addInst $inst
          incr adopted
          set changed 1
          break
        }
      }
    }
  }
  puts "$label: $adopted buffers driven from the region joined the fence"
}

# Add to the fence each clock buffer of the tree whose loads all lie in it, from the leaves up, so that the region's
# branch behind its clock gate is on VDDG. The tree's dummy loads then follow their drivers.
proc vddg_adopt_clock_buffers {label} {
  set block [ord::get_db_block]
  set group [$block findGroup vddg]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
          continue
        }
        incr loads
        if {[[$iterm getInst] getGroup] ne $group} {
          incr outside
        }
      }
      if {$loads > 0 && $outside == 0} {
        $group addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match clkload* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $group} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "$label: $adopted clock buffers and dummy loads of the region's branch joined the fence"
}

# Add to the fence every buffer that repair put on a net driven from it. Move each that lies outside the region,
# where legalisation left it, to the mean position of the cells that it connects (its driver and its loads),
# kept just inside the region's edge, where the next legalisation places it. Taken into the fence where global
# placement had left them, beside the bank scheduler's dense cells, they left the legaliser no place for those
# cells. Moved to the nearest point of the edge instead, 4,894 of them on 47dc43b stood on the region's rim, and
# the crossbar's joins ran out to them and back (up to 44 um on the worst merge path).
proc vddg_pull_in_buffers {label} {
  set block [ord::get_db_block]
  set group [$block findGroup vddg]
  set region [lindex [[$block findRegion vddg] getBoundaries] 0]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set pulled 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL"} {
        continue
      }
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq $group} {
          $group addInst $inst
          set box [$inst getBBox]
          if {[$box xMin] < [$region xMin] || [$box xMax] > [$region xMax] || [$box yMin] < [$region yMin] || [$box yMax] > [$region yMax]} {
            lassign [vddg_connected_centre $inst] x y
            set x [expr {min(max($x - [$box getDX] / 2, [$region xMin] + $margin), [$region xMax] - $margin - [$box getDX])}]
            set y [expr {min(max($y - [$box getDY] / 2, [$region yMin] + $margin), [$region yMax] - $margin - [$box getDY])}]
            $inst setLocation $x $y
          }
          incr pulled
          set changed 1
          break
        }
      }
    }
  }
  puts "$label: $pulled buffers driven from the region joined the fence and were moved into it"
}

# Return the mean centre of the cells on an instance's nets, or its own centre if it connects to no other cell
proc vddg_connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [[$other getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

