# Top-level floorplan

source [file dirname [info script]]/setup.tcl
read_top_lefs
read_top_libs
read_verilog $build/1_synth.v
link_design tehachapi_ebc
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Swap flops for scan flops before anything is placed
source flow/common/scan.tcl
set swapped [scan_swap $block SDFHx1_ASAP7_75t_L DFFHQN* scan_en]
puts "Scan: $swapped flops swapped to SDFHx1, scan inputs open until stitching"

# Size the die from the partition outline
set partition [[ord::get_db] findMaster ebc_partition]
set part_width [um [$partition getWidth]]
set part_height [um [$partition getHeight]]
set grid 8.64
# Make the spine 11 units wide
# At 9 units the rows beside each bank's pin edge were 17.9 um wide, and
# the first global route put M3, M5 and M7 at 93%, 93% and 91% of their
# tracks beside bank 2's pins, where the detailed router left its markers
# (run r18). At 11 units the same route reads 82%, 85% and 75% there, and
# at 10 units 90%, 92% and 86% (runs r20b and r20a).
set spine_width [expr {11 * $grid}]
set channel $grid
set die_width [expr {2 * $part_width + $spine_width}]
set die_height [expr {2 * $part_height + $channel}]
set spine_west $part_width
set spine_east [expr {$part_width + $spine_width}]
set spine_centre [expr {($spine_west + $spine_east) / 2}]
puts [format "Die %.2f x %.2f um, spine %.2f um, partitions %.2f x %.2f um" \
  $die_width $die_height $spine_width $part_width $part_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site asap7sc7p5t

# Lay tracks at half a pitch on every layer, so that the pins of mirrored
# partitions land on them too.
foreach {layer x_pitch y_pitch} {
  M1 0.036 0.036
  M3 0.036 0.036
  M4 0.036 0.048
  M5 0.048 0.048
  M6 0.048 0.064
  M7 0.064 0.064
  M8 0.080 0.080
  M9 0.080 0.080
} {
  make_tracks $layer -x_pitch $x_pitch -x_offset [expr {$x_pitch / 2}] \
    -y_pitch $y_pitch -y_offset [expr {$y_pitch / 2}]
}

# M2 follows the cell rows: seven tracks in each 0.27 um row, symmetric
# about the row's centre line.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.018 -y_pitch 0.270 -y_offset $y_offset
}

# Place the partitions, spine edge inwards, on the 8.64 um grid
set north_y [expr {$part_height + $channel}]
foreach {name orientation x y} [list \
  u_part_ne R0   $spine_east 0 \
  u_part_se MX   $spine_east 0 \
  u_part_nw MY   0           0 \
  u_part_sw R180 0           0] {
  if {[string match *_n? $name]} {
    set y $north_y
  }
  place_macro -macro_name $name -location "$x $y" -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts "Placed $name $orientation at ($x, $y)"
}

# Stack the banks on the spine's centre line at mid-height. Banks 0 and 1
# face west and 2 and 3 east, interleaved so that each half of the stack
# has one bank facing each side.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "Cannot tell the bank index of [$inst getName]"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 4} {
  error "Expected 4 obstacle banks, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Leave a gap between stacked banks
# Abutted, each bank's lowest output pin (sram_data[0]) lay at the edge of
# the bank below, and the detailed router kept an M4 spacing marker
# between that pin's wire and the lower bank at three of the four joints
# through 16 rounds (run r20b). The gap is a whole number of 0.048 um
# steps, so that every bank's pins stay on the top's tracks.
set bank_gap 0.48
set stack_height [expr {4 * $bank_height + 3 * $bank_gap}]

# The bank's M4 pins sit 0.012 um above a 0.048 um step, so its origin
# goes 0.012 um above a step to put them on the top's half-pitch tracks.
set stack_south [expr {round(($die_height - $stack_height) / 2 / 0.048) * 0.048 + 0.012}]
set bank_x [expr {$spine_centre - $bank_width / 2}]
set stack_north [expr {$stack_south + $stack_height}]

# Keep cells a halo away from every macro, and a wider strip clear on each
# bank's pin edge so that its 521 pins can escape.
set halo 1.08
set pin_keepout 3.24
set keepouts {}
set slot 0
foreach {index orientation} {0 R0 2 MY 1 R0 3 MY} {
  set name [[dict get $banks $index] getName]
  set y [expr {$stack_south + $slot * ($bank_height + $bank_gap)}]
  place_macro -macro_name $name -location "$bank_x $y" -orientation $orientation
  [dict get $banks $index] setPlacementStatus FIRM
  puts [format "Placed bank %d %s at (%.3f, %.3f)" $index $orientation $bank_x $y]
  if {$orientation eq "R0"} {
    set keepout_x [expr {$bank_x - $halo - $pin_keepout}]
  } else {
    set keepout_x [expr {$bank_x + $bank_width + $halo}]
  }
  lappend keepouts [list $keepout_x [expr {$y - $halo}] \
    [expr {$keepout_x + $pin_keepout}] [expr {$y + $bank_height + $halo}]]
  incr slot
}

# Hold the parser and frame control at the south end beside the pkt_*
# pins and the result merge at the north end beside the res_* pins, so that
# each stream's handshake stays short. A strip along the die edge stays
# outside the regions for the port buffers. The regions guide global
# placement only.
proc guide_insts {name insts x0 y0 x1 y1} {
  global block
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s holds %d cells at x = %.2f to %.2f, y = %.2f to %.2f" $name \
    [llength [$group getInsts]] $x0 $x1 $y0 $y1]
}
proc guide {name patterns x0 y0 x1 y1} {
  global block
  set insts {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  guide_insts $name $insts $x0 $y0 $x1 $y1
}
set guide_half_width 27.0
set guide_depth [expr {2 * $grid}]
set port_strip [expr {$grid / 2}]
guide parser {u_spine.u_parser.* u_spine.u_control.*} \
  [expr {$spine_centre - $guide_half_width}] $port_strip \
  [expr {$spine_centre + $guide_half_width}] [expr {$port_strip + $guide_depth}]
guide merge {u_spine.u_merge.* res_data*} \
  [expr {$spine_centre - $guide_half_width}] [expr {$die_height - $port_strip - 2 * $guide_depth}] \
  [expr {$spine_centre + $guide_half_width}] [expr {$die_height - $port_strip}]

# Give each side's banks a write-data branch of their own. The parser's
# beat registers feed all four banks, whose pins face west (banks 0 and 1)
# and east (2 and 3), so a bit left as one net crosses the stack. In run
# r17, 290 nets to the banks' write-data pins crossed the stack between
# pins on both sides, on M6 beside the pins of bank 2, where most of the
# router's markers lay. Each bit gets one buffer a side, and the beat
# registers, their output inverters and both buffers are held south of the
# stack, so that each branch runs north in its own side's channel and no
# write-data wire crosses the stack. Global placement keeps the buffers
# from the resizer.
set branch_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set write_bits {}
foreach mterm [$bank_master getMTerms] {
  if {[regexp {^wd_in\[(\d+)\]$} [$mterm getName] -> bit]} {
    lappend write_bits $bit
  }
}
set write_sources {}
set branches {west {} east {}}
foreach bit [lsort -integer $write_bits] {
  set side_pins {west {} east {}}
  set net NULL
  dict for {index inst} $banks {
    set iterm [$inst findITerm "wd_in\[$bit\]"]
    set side [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
    dict lappend side_pins $side $iterm
    if {$net eq "NULL"} {
      set net [$iterm getNet]
    } elseif {[$iterm getNet] ne $net} {
      error "Write data bit $bit reaches the banks on more than one net"
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "Write data bit $bit has no driver"
  }
  # The register's QN drives an inverter that drives the banks
  # Synthesis can put a buffer between them where the bit also feeds the
  # header decode, so the search steps back through buffers to the register.
  set driver_inst [$driver getInst]
  lappend write_sources $driver_inst
  foreach iterm [$driver_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set from [[$iterm getNet] getFirstOutput]
    while {$from ne "NULL" && [string match BUF* [[[$from getInst] getMaster] getName]]} {
      set from [[[$from getInst] findITerm A] getNet]
      set from [expr {$from eq "NULL" ? "NULL" : [$from getFirstOutput]}]
    }
    if {$from ne "NULL" && [string match {*bank_write_data*_reg} [[$from getInst] getName]]} {
      lappend write_sources [$from getInst]
    }
  }
  foreach side {west east} {
    set buffer [odb::dbInst_create $block $branch_master "write_data_${side}_$bit"]
    set branch [odb::dbNet_create $block "write_data_${side}_$bit"]
    $branch setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm [dict get $side_pins $side] {
      $iterm disconnect
      $iterm connect $branch
    }
    dict lappend branches $side $buffer
  }
}
set write_registers [llength [lsearch -all -glob [lmap inst $write_sources {$inst getName}] *_reg]]
puts [format "Write data: %d bits split into west and east branches, %d beat registers held south of the stack" \
  [llength $write_bits] $write_registers]
if {$write_registers != [llength $write_bits]} {
  error "Found $write_registers beat registers for [llength $write_bits] write-data bits"
}
# Global placement diverged with the buffers in two regions of their own
# beside the stack (GPL-0307, each region 11% full), so they share the
# registers' region, whose west and east edges lie in the channels beside
# the stack.
guide_insts write_data [concat $write_sources [dict get $branches west] [dict get $branches east]] \
  [expr {$spine_centre - $guide_half_width}] [expr {$port_strip + $guide_depth}] \
  [expr {$spine_centre + $guide_half_width}] [expr {$stack_south - 2 * $grid}]

# Keep rows only in the spine, where they start two rows in from the die's
# south and north edges so the outer rails keep their vias. The
# partitions and the channels between them take no cells.
set site_width 0.054
set spine_sites [expr {round($spine_width / $site_width)}]
set row_margin [dbu 0.54]
set row_top [expr {[dbu $die_height] - $row_margin}]
foreach row [$block getRows] {
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  if {$y < $row_margin || $y + [$site getHeight] > $row_top} continue
  odb::dbRow_create $block $name $site [dbu $spine_west] $y $orient HORIZONTAL \
    $spine_sites [dbu $site_width]
}

# Cut the rows under the bank pin keep-outs
proc cut_rows_under {x0 y0 x1 y1} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1]} continue
    if {[$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $x0] - $x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {([dbu $x1] - $x + $site_width - 1) / $site_width}]
    if {$east_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $site_width}] $y $orient \
        HORIZONTAL [expr {$sites - $east_start}] $site_width
    }
  }
}
foreach keepout $keepouts {
  cut_rows_under {*}$keepout
}

# Cut rows at the macros' halos, then insert taps and row-end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Place the ports at the spine's ends on M5 tracks: the packet stream and
# the clock at the south end, results at the north end, and each
# partition's scan chains at the end nearest it.
proc place_row {names centre y spacing} {
  set pitch 0.048
  set count [llength $names]
  set first [expr {round(($centre - ($count - 1) * $spacing * $pitch / 2 - $pitch / 2) / $pitch)}]
  set index 0
  foreach name $names {
    if {$name eq ""} {
      incr index
      continue
    }
    set x [expr {($first + $index * $spacing) * $pitch + $pitch / 2}]
    place_pin -pin_name $name -layer M5 -location "$x $y" -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
  }
}
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc chains {first last} {
  set pins {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend pins "scan_in\[$i\]" "scan_out\[$i\]"
  }
  return $pins
}

set spacing 3
set gap {"" "" ""}
place_row [list {*}[chains 12 15] {*}$gap {*}[bus pkt_data 0 127] pkt_valid clk pkt_ready \
  {*}[bus pkt_data 128 255] {*}$gap rst_n scan_en {*}[chains 16 19] {*}[chains 4 7]] \
  $spine_centre 0 $spacing
place_row [list {*}[chains 8 11] {*}$gap {*}[bus res_data 0 31] res_valid res_ready \
  {*}[bus res_data 32 63] {*}$gap {*}[chains 0 3]] $spine_centre $die_height $spacing

# Report and save
set rows [llength [$block getRows]]
puts [format "Rows %d, spine core %.2f um from x = %.2f to %.2f" $rows $spine_width $spine_west $spine_east]
puts [format "Bank stack y = %.3f to %.3f, x = %.3f to %.3f" $stack_south $stack_north $bank_x [expr {$bank_x + $bank_width}]]
write_db $build/2_1_floorplan.odb
