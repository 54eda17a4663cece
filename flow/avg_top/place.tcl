# avg_top placement guidance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect each bank's SRAMs and standard cells
set bank_srams [dict create]
set bank_cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_accum\.bank\\?\[([0-9]+)} [$inst getName] -> b]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend bank_srams $b $inst
  } elseif {[$master getType] eq "CORE"} {
    dict lappend bank_cells $b $inst
  }
}

# Sum the area of some cells
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Read the row and site grid
set macro_halo_y 1.08
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set core [$block getCoreArea]

# Snap fence edges to the row and site grid
# The legalizer indexes past its rows otherwise.
proc on_grid {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$origin + $steps * $step}]
}

# Fence each bank's registers along its data flow
# The channel between the SRAMs holds the registers that face them (the port,
# read and last-write registers and the write queue). The A stage and the
# point pipeline ahead of it go in whole rows under the pair, on the band
# side. One fence over the channel and rows around the pair drew 84% of each
# bank's registers into the channel, which then read 61 to 68% after the tree
# against its limit of 55%, and its routes cost the add 300 ps at global
# route. A third fence over the pair, for the queue, pushed the readout's
# fences into overlap. The channel fence is its middle half to leave room for
# the hold buffers of the SRAM pins. The fences are inclusive so that hold and
# repair buffers outside every group can stand beside the registers they serve.
set bank_groups {
  channel {^(port_|read_|readout_pending|last_data|queue_|u_port_gate|u_read_gate|u_last_gate|u_queue_gate)}
  under {}
}

# Add each bank's own logic to its fence
# This is the combinational fan-in of the registers under the pair, back to
# registers, macros and ports, that no other bank reaches. Synthesis numbers
# these cells, so the name patterns miss them. In run top-route-fifth bank 4's
# saturating add stood 70 um east of its bank, where its last-write register
# drove 30 fF at 337 ps of slew to it. With the logic fenced, the A stage's
# worst path after placement went from -20.9 to -1.1 ps (run top-place-fourth).
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}

# Collect the logic in the fan-in of some pins
proc fanin_logic {iterms} {
  set found [dict create]
  set stack [lmap iterm $iterms {$iterm getNet}]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $found $inst] || ![is_logic $inst]} {
      continue
    }
    dict set found $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return [dict keys $found]
}

# Assign the logic that one bank alone reaches
set logic_banks [dict create]
dict for {b insts} $bank_cells {
  set pins {}
  foreach inst $insts {
    set name [string map {\\ {}} [$inst getName]]
    regexp {\.u_bank\.(.*)$} $name -> local
    if {[regexp [dict get $bank_groups channel] $local] || [is_logic $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend pins $iterm
      }
    }
  }
  foreach inst [fanin_logic $pins] {
    dict lappend logic_banks $inst $b
  }
}
set bank_logic [dict create]
dict for {inst banks} $logic_banks {
  if {[llength [lsort -unique $banks]] == 1} {
    dict lappend bank_logic [lindex $banks 0] $inst
  }
}

# Make the two fences of each bank
set depth_under 0
set gpl_fence_fixed [expr {94.0 * $dbu * $dbu}]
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

  # Sort the bank's cells by name
  set members [dict create channel {} under {}]
  foreach inst [dict get $bank_cells $b] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {\.u_bank\.(.*)$} $name -> local]} {
      error "place: bank cell [$inst getName] outside u_bank"
    }
    foreach {where pattern} $bank_groups {
      if {$pattern eq "" || [regexp $pattern $local]} {
        dict lappend members $where $inst
        break
      }
    }
  }
  if {[dict exists $bank_logic $b]} {
    foreach inst [dict get $bank_logic $b] {
      dict lappend members under $inst
    }
  }

  # Box the middle half of the channel
  set quarter [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / 4}]
  set channel_box [list \
    [on_grid [expr {[[$left getBBox] xMax] + $quarter}] [$core xMin] $site_width up] \
    [on_grid $pair_bottom [$core yMin] $row_height up] \
    [on_grid [expr {[[$right getBBox] xMin] - $quarter}] [$core xMin] $site_width down] \
    [on_grid $pair_top [$core yMin] $row_height down]]

  # Box whole rows under the pair for its cells
  # Add 94 um2 to the area, because the global placer counts 93.7 um2 of fixed
  # cells into every fence of this floorplan wherever it lies (GPL-0017) and
  # stops when the rest is full (GPL-0301).
  set area [cell_area [dict get $members under]]
  set depth [expr {($area / $place_density + $gpl_fence_fixed) / ($pair_right - $pair_left)}]
  set depth [expr {$row_height * max(1, int(ceil($depth / $row_height)))}]
  set depth_under [expr {max($depth_under, $depth)}]
  set top [on_grid [expr {$pair_bottom - round($macro_halo_y * $dbu)}] [$core yMin] $row_height down]
  set box_under [list $pair_left [expr {$top - $depth}] $pair_right $top]
  set box_channel $channel_box

  # Create the regions and groups
  set report {}
  foreach where {channel under} {
    set insts [dict get $members $where]
    set region [odb::dbRegion_create $block "bank${b}_$where"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[set box_$where]
    set group [odb::dbGroup_create $region "bank${b}_$where"]
    foreach inst $insts {
      $group addInst $inst
    }
    lassign [set box_$where] x0 y0 x1 y1
    lappend report [format "%s %d cells %.0f um2 at %.0f%%" $where [llength $insts] \
      [expr {[cell_area $insts] / $dbu / $dbu}] [expr {100 * [cell_area $insts] / (double($x1 - $x0) * ($y1 - $y0))}]]
  }
  puts "place: bank $b, [join $report {, }]"
}

# Find the band and the strip
set lane_top 0
set sram_bottom 1e12
set sram_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "avg_lane"} {
    set lane_top [expr {max($lane_top, [$box yMax])}]
  } else {
    set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
    set sram_top [expr {max($sram_top, [$box yMax])}]
  }
}
set halo_y [expr {round($macro_halo_y * $dbu)}]
# Leave the strip's top three rows free
# The north pins' port buffers need them, because the detailed placer cannot
# put a cell inside a fence that it does not belong to.
set strip [list [on_grid [expr {$sram_top + $halo_y}] [$core yMin] $row_height up] \
  [on_grid [expr {[$core yMax] - 3 * $row_height}] [$core yMin] $row_height down]]
set band [list [on_grid [expr {$lane_top + $halo_y}] [$core yMin] $row_height up] \
  [on_grid [expr {$sram_bottom - $halo_y - $depth_under}] [$core yMin] $row_height down]]
set die_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Fence the readout stages along the data flow
# Each collection stage gets a fence in the strip where its inputs meet, so
# that no wire spans much more than a quarter of the die. The output buffer,
# its pointers and credits and the DMA port registers sit over the DMA pins,
# 40 um east of the die's middle. Left free, they spread over 250 um and
# dma_ready's path missed setup by 128 ps after placement. The request stages
# get 7 um fences in the band, the least that holds their 13 cells and the
# fixed area that the placer counts, because 20 um fences each kept 300 um2 of
# the crowded band empty (run top-route-fourth).
set readout_stages [list \
  {collect_pair\[0\]\.} strip -150 12 \
  {collect_pair\[1\]\.} strip -50 12 \
  {collect_pair\[2\]\.} strip 50 12 \
  {collect_pair\[3\]\.} strip 150 12 \
  {collect_side\[0\]\.} strip -75 12 \
  {collect_side\[1\]\.} strip 75 12 \
  {(entry\[|(write|read)_select|fifo_count|outstanding|(out|last)_index|length|read_slot|active|dma_)} strip 10 60 \
  {request_side\[0\]\.} band -100 7 \
  {request_side\[1\]\.} band 100 7]

# Sort the readout cells by stage
set stage_insts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_accum.u_readout.* $name]} {
    continue
  }
  foreach {pattern where offset width} $readout_stages {
    if {[regexp "^u_accum\\.u_readout\\.$pattern" $name]} {
      dict lappend stage_insts $pattern $inst
      break
    }
  }
}
# Make one fence per stage
set stage 0
set stage_boxes {}
foreach {pattern where offset width} $readout_stages {
  if {![dict exists $stage_insts $pattern]} {
    error "place: no readout cells match $pattern"
  }
  lassign [set $where] bottom top
  # Widen a fence that cannot hold its cells
  set need [expr {([cell_area [dict get $stage_insts $pattern]] / $place_density + $gpl_fence_fixed) / ($top - $bottom) / $dbu}]
  set width [expr {max($width, ceil($need))}]
  set left [on_grid [expr {round(($die_middle + $offset - $width / 2.0) * $dbu)}] [$core xMin] $site_width up]
  set right [on_grid [expr {round(($die_middle + $offset + $width / 2.0) * $dbu)}] [$core xMin] $site_width down]
  # Stop here on overlap, before the legalizer does (DPL-0017)
  foreach {name box} $stage_boxes {
    lassign $box x0 y0 x1 y1
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      error "place: readout fence $pattern overlaps that of $name"
    }
  }
  lappend stage_boxes $pattern [list $left $bottom $right $top]
  set region [odb::dbRegion_create $block "readout_stage_$stage"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region "readout_stage_$stage"]
  foreach inst [dict get $stage_insts $pattern] {
    $group addInst $inst
  }
  set area [cell_area [dict get $stage_insts $pattern]]
  puts [format "place: readout %s, %d cells at %.0f%% of a %.0f um fence in the %s at x = %.0f um" $pattern \
    [llength [dict get $stage_insts $pattern]] [expr {100 * $area / (double($right - $left) * ($top - $bottom))}] \
    $width $where [expr {$die_middle + $offset}]]
  incr stage
}

# Fence the point pipeline
# The point registers, the phase stage and the capture registers, with their
# fan-in logic, get one fence in the strip east of the readout's output
# buffer, where the placer had put the phase stage. Left free, the placer drew
# them into the strip and spread each stage over 200 um. u_sum's path from
# quad_i[0] to point_i[23] took three wires of about 110 ps each and missed
# setup by 49.2 ps on the routed top (run top-route-eighth).

# Set the fence offset and least width in um
set point_fence_offset 112
set point_fence_width 28
set point_pattern {^(u_sum\.point_|u_accum\.u_phase\.|u_accum\.capture_)}

# Collect the pipeline and its fan-in
set point_insts {}
set point_pins {}
foreach inst [$block getInsts] {
  if {![regexp $point_pattern [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  lappend point_insts $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend point_pins $iterm
    }
  }
}
if {![llength $point_insts]} {
  error "place: no cells of the point pipeline"
}
set point_insts [lsort -unique [concat $point_insts [fanin_logic $point_pins]]]

# Size and create the fence
lassign $strip bottom top
set offset $point_fence_offset
set need [expr {([cell_area $point_insts] / $place_density + $gpl_fence_fixed) / ($top - $bottom) / $dbu}]
set width [expr {max($point_fence_width, ceil($need))}]
set left [on_grid [expr {round(($die_middle + $offset - $width / 2.0) * $dbu)}] [$core xMin] $site_width up]
set right [on_grid [expr {round(($die_middle + $offset + $width / 2.0) * $dbu)}] [$core xMin] $site_width down]
foreach {name box} $stage_boxes {
  lassign $box x0 y0 x1 y1
  if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
    error "place: the point pipeline's fence overlaps that of readout stage $name"
  }
}
set region [odb::dbRegion_create $block point_pipeline]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region point_pipeline]
foreach inst $point_insts {
  $group addInst $inst
}
set area [cell_area $point_insts]
puts [format "place: point pipeline, %d cells (%.0f um2) at %.0f%% of a %.0f um fence in the strip at x = %.0f um" \
  [llength $point_insts] [expr {$area / $dbu / $dbu}] [expr {100 * $area / (double($right - $left) * ($top - $bottom))}] \
  $width [expr {$die_middle + $offset}]]

# Release the fences before check_placement
# check_placement fails with an index error on a database with regions. Every
# legalization of this stage has honoured the fences by then.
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
