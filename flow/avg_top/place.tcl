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

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

set macro_halo_y 1.08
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

# Each bank's registers go in two fences along its data flow, one box each
# The registers that face the SRAMs stand in the channel between them: the port registers
# that drive the macros' inputs, the read register that takes their outputs, the last-write
# register, which loads from the port data, and the write queue, which feeds the port data.
# The A stage (operands, forward select, saturating add and result) and the point pipeline
# ahead of it stand in whole rows under the pair, on the band's side, where the points arrive.
# One fence of the channel's middle half and rows under and over the pair drew 84% of each
# bank's registers into the channel, which then read 61 to 68% after the tree against its
# limit of 55%, and the routes through it cost the add 300 ps at global route. The channel box
# is its middle half, so that the hold buffers of the SRAM pins can stand beside the pins. A
# third fence over the pair, for the queue, took two rows from the readout's fences in the
# strip, whose output fence then overlapped its neighbour. The fences are inclusive, so the
# hold and repair buffers that join no group can still be placed beside the registers that
# they serve.
set bank_groups {
  channel {^(port_|read_|readout_pending|last_data|queue_|u_port_gate|u_read_gate|u_last_gate|u_queue_gate)}
  under {}
}
# Each bank's own logic: the combinational cells in the fan-in cones of the registers that
# stand under the pair, back to registers, macros and ports, that no other bank's cone reaches.
# Synthesis names these cells by number, so the register patterns above miss them, and in run
# top-route-fifth bank 4's saturating add stood 70 um east of its bank in the strip, where its
# last-write register drove 30 fF at 337 ps of slew to it. With its logic in each fence, the A
# stage's worst path after placement went from -20.9 to -1.1 ps (run top-place-fourth).
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}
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

  # Sort the bank's cells by the register or gate that they belong to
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

  # Channel box: the middle half between the SRAMs
  set quarter [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / 4}]
  set channel_box [list \
    [on_grid [expr {[[$left getBBox] xMax] + $quarter}] [$core xMin] $site_width up] \
    [on_grid $pair_bottom [$core yMin] $row_height up] \
    [on_grid [expr {[[$right getBBox] xMin] - $quarter}] [$core xMin] $site_width down] \
    [on_grid $pair_top [$core yMin] $row_height down]]

  # A box of whole rows under the pair, deep enough to hold its registers at the placement
  # density. The global placer counts 93.7 um2 of fixed cells into every fence of this
  # floorplan, whatever its place (GPL-0017), and stops when the rest is full (GPL-0301), so
  # the box gets that much more room.
  set area [cell_area [dict get $members under]]
  set depth [expr {($area / $place_density + $gpl_fence_fixed) / ($pair_right - $pair_left)}]
  set depth [expr {$row_height * max(1, int(ceil($depth / $row_height)))}]
  set depth_under [expr {max($depth_under, $depth)}]
  set top [on_grid [expr {$pair_bottom - round($macro_halo_y * $dbu)}] [$core yMin] $row_height down]
  set box_under [list $pair_left [expr {$top - $depth}] $pair_right $top]
  set box_channel $channel_box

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

# Readout stages along the data flow
# The words come from the eight banks over 400 um and leave at the DMA pins in the middle of
# the north edge. Each register stage of the collection gets a fence in the strip above the
# SRAMs at the place where its inputs meet, so that no stage's wire spans more than about a
# quarter of the die. The output buffer stands over the DMA pins, which run 40 um east from the
# die's middle, with its pointers, credits and the DMA port registers: left free, they spread
# over 250 um, from the band to the east end of the strip, and dma_ready's path to them missed
# setup by 128 ps after placement. The request stages sit in the band between the readout's
# control and their banks, in fences 7 um wide, the least that holds their 13 cells besides
# the fixed area that the placer counts in: at 20 um, as first set, each kept 300 um2 of the
# crowded band empty (run top-route-fourth's placement picture).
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
# Keep the top three rows of the strip free for the port buffers of the north pins, which
# the detailed placer cannot put inside a fence that they do not belong to.
set strip [list [on_grid [expr {$sram_top + $halo_y}] [$core yMin] $row_height up] \
  [on_grid [expr {[$core yMax] - 3 * $row_height}] [$core yMin] $row_height down]]
set band [list [on_grid [expr {$lane_top + $halo_y}] [$core yMin] $row_height up] \
  [on_grid [expr {$sram_bottom - $halo_y - $depth_under}] [$core yMin] $row_height down]]
set die_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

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
set stage 0
set stage_boxes {}
foreach {pattern where offset width} $readout_stages {
  if {![dict exists $stage_insts $pattern]} {
    error "place: no readout cells match $pattern"
  }
  lassign [set $where] bottom top
  # Widen a fence that cannot hold its cells at the placement density besides the fixed area
  # that the global placer counts into every fence
  set need [expr {([cell_area [dict get $stage_insts $pattern]] / $place_density + $gpl_fence_fixed) / ($top - $bottom) / $dbu}]
  set width [expr {max($width, ceil($need))}]
  set left [on_grid [expr {round(($die_middle + $offset - $width / 2.0) * $dbu)}] [$core xMin] $site_width up]
  set right [on_grid [expr {round(($die_middle + $offset + $width / 2.0) * $dbu)}] [$core xMin] $site_width down]
  # Fences that overlap stop the legalizer (DPL-0017), so stop here instead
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

# The point pipeline in one fence
# The sum of the eight lanes, its phase rotation and the capture registers form one
# pipeline from the quad sums, one over each half of the lanes, to the eight banks. Left
# free, the global placer drew them into the strip and spread each stage over 200 um:
# u_sum's point add stood between x 113 and 308 um, and its path from quad_i[0] to
# point_i[23] took three wires of about 110 ps each and missed setup by 49.2 ps on the
# routed top (run top-route-eighth). The point registers, the phase stage and the capture
# registers, with the logic of their fan-in cones, get one fence in the strip east of the
# readout's output buffer, where the placer had put the phase stage.
# Centre of the fence from the die's middle, and its least width, in um
set point_fence_offset 112
set point_fence_width 28
set point_pattern {^(u_sum\.point_|u_accum\.u_phase\.|u_accum\.capture_)}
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
