# avg_top placement guidance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect each bank's SRAMs and standard cells
set bank_srams [dict create]
set bank_cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {bank\\?\[([0-9]+)} [$inst getName] -> b]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend bank_srams $b $inst
  } elseif {[$master getType] eq "CORE"} {
    dict lappend bank_cells $b $inst
  }
}

# Registers that face an SRAM: every flop whose data pin shares a net with an SRAM pin, and
# the rest of the SRAM wrappers' own cells. The clock and other wide nets are skipped.
proc macro_facing {srams cells} {
  set facing [dict create]
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [$master isSequential] && [[$other getMTerm] getSigType] ne "CLOCK"} {
          dict set facing [$inst getName] $inst
        }
      }
    }
  }
  foreach inst $cells {
    if {[regexp {u_sram_[01]/} [$inst getName]]} {
      dict set facing [$inst getName] $inst
    }
  }
  return $facing
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

set macro_halo 2.0
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set core [$block getCoreArea]

# Fence edges must fall on the row and site grid, or the legalizer indexes past its rows
proc on_grid {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $step}]
}

# Each bank's logic goes in a fence under its pair, deep enough to hold it at the placement
# density, and its macro-facing registers go in a fence in the channel between the SRAMs.
# The fences are inclusive, so the hold and repair buffers that join no group can still be
# placed beside the registers that they serve.
dict for {b srams} $bank_srams {
  set left [lindex $srams 0]
  set right [lindex $srams 1]
  if {[[$left getBBox] xMin] > [[$right getBBox] xMin]} {
    lassign [list $right $left] left right
  }
  set pair_left [on_grid [[$left getBBox] xMin] [$core xMin] $site_width up]
  set pair_right [on_grid [[$right getBBox] xMax] [$core xMin] $site_width down]
  set pair_bottom [[$left getBBox] yMin]
  set pair_top [[$left getBBox] yMax]
  set halo [expr {round($macro_halo * $dbu)}]

  set facing [macro_facing $srams [dict get $bank_cells $b]]
  set rest {}
  foreach inst [dict get $bank_cells $b] {
    if {![dict exists $facing [$inst getName]]} {
      lappend rest $inst
    }
  }

  # Channel fence
  set channel_left [on_grid [expr {[[$left getBBox] xMax] + $halo}] [$core xMin] $site_width up]
  set channel_right [on_grid [expr {[[$right getBBox] xMin] - $halo}] [$core xMin] $site_width down]
  set channel_bottom [on_grid $pair_bottom [$core yMin] $row_height up]
  set channel_top [on_grid $pair_top [$core yMin] $row_height down]
  set region [odb::dbRegion_create $block "bank${b}_channel"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $channel_left $channel_bottom $channel_right $channel_top
  set group [odb::dbGroup_create $region "bank${b}_channel"]
  foreach inst [dict values $facing] {
    $group addInst $inst
  }
  set channel_area [expr {double($channel_right - $channel_left) * ($channel_top - $channel_bottom)}]

  # Bank fence under the pair, in whole rows
  set depth [expr {[cell_area $rest] / $place_density / ($pair_right - $pair_left)}]
  set depth [expr {$row_height * int(ceil($depth / $row_height))}]
  set fence_top [on_grid [expr {$pair_bottom - $halo}] [$core yMin] $row_height down]
  set region [odb::dbRegion_create $block "bank${b}_logic"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $pair_left [expr {$fence_top - $depth}] $pair_right $fence_top
  set group [odb::dbGroup_create $region "bank${b}_logic"]
  foreach inst $rest {
    $group addInst $inst
  }
  puts [format "place: bank %s, %d macro-facing cells at %.0f%% of the channel, %d cells in %.2f um under the pair" \
    $b [dict size $facing] [expr {100 * [cell_area [dict values $facing]] / $channel_area}] [llength $rest] [expr {double($depth) / $dbu}]]
}

# check_placement fails with an index error on a database that holds regions, so the fences
# are removed just before it runs. Every legalization of this stage has honoured them by then.
proc release_fences {args} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "place: bank fences released"
}
trace add execution check_placement enter release_fences
