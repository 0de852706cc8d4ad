# ============================================================================
# floorplan.tcl
# Outline, SRAM row, pins and taps
# ============================================================================

source flow/common.tcl

# ---------------------------------------------------------------- design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_timing_views
read_verilog $level_dir/1_synth.v
link_design $level
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline
# Cells and SRAMs fill the starting share of the core, and the height is
# rounded up to whole groups of rows.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$die_height eq ""} {
  set die_height [expr {($cell_area + $macro_area) / ($core_utilization * $die_width)}]
  set die_height [expr {ceil($die_height / $height_step) * $height_step}]
}

puts [format "outline: %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site $site
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- edge rows
# The south and north rows are left out. Their outer rails would lie on the
# die edge, and the grid's via stacks down to them carried the M5 straps
# 23 nm past it, into the channel between slices.
set die_top [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
  }
}

# ---------------------------------------------------------------- SRAM row
# The four SRAMs stand on the south edge at the east end, as two pairs that
# face each other over a pin channel: the lower-lane SRAM of each pair is
# mirrored (MY) so that its pins, all on the left edge, face the R0 one.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

set sram_width [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set row_start  [expr {$die_width - [llength $srams] / 2 * $pair_width}]
set row_start  [expr {floor($row_start / $site_width) * $site_width}]

set channels {}
foreach {lower upper} $srams {
  set lower_x [expr {$row_start + [llength $channels] * $pair_width}]
  set upper_x [expr {$lower_x + $sram_width + $sram_channel}]
  place_macro -macro_name $lower -location [list $lower_x 0] -orientation MY -exact
  place_macro -macro_name $upper -location [list $upper_x 0] -orientation R0 -exact
  lappend channels [list [expr {$lower_x + $sram_width}] $upper_x]
}

foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

set sram_top [expr {[[[$block findInst [lindex $srams 0]] getMaster] getHeight] / double($dbu)}]

# Keep the placer out of the pin channels, so that their wires reach the
# logic above the row. The blockages are soft because the channels keep their
# rows, taps and endcaps.
foreach channel $channels {
  lassign $channel channel_x0 channel_x1
  create_blockage -region [list $channel_x0 0 $channel_x1 [expr {$sram_top + $sram_halo}]] -soft
}

# ---------------------------------------------------------------- west pins
# The register-file bank lies to the west: its read and write data bits
# alternate up the edge, with the clock, test and strap pins in the middle.
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set read_data  [port_names rf_rd_data*]
set write_data [port_names rf_wr_data*]
set lane_bits  {}
foreach read_bit $read_data write_bit $write_data {
  lappend lane_bits $read_bit $write_bit
}
set half [expr {[llength $lane_bits] / 2}]

set west_pins [concat \
  [lrange $lane_bits 0 [expr {$half - 1}]] \
  rf_rd_en [port_names rf_rd_addr*] rf_wr_en [port_names rf_wr_addr*] [port_names rf_wr_mask*] \
  [port_names scan_in*] scan_en core_clk test_mode [port_names slice_id*] [port_names scan_out*] \
  [lrange $lane_bits $half end]]

set west_step [expr {($die_height - 2 * $side_pin_margin) / [llength $west_pins]}]
set position  0
foreach pin $west_pins {
  set y [expr {$side_pin_margin + ($position + 0.5) * $west_step}]
  place_pin -pin_name $pin -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
  incr position
}

# ---------------------------------------------------------------- bus pins
# Every bus bit has one x on both edges, so the wires between slices run
# straight. Tracks under the M5 straps and over the channel mouths are
# skipped, and request and return bits are interleaved across the width.
set track_pitch  0.048
set track_offset 0.012
set strap_ranges {}
for {set x $m5_strap_offset} {$x < $die_width} {set x [expr {$x + $m5_strap_pitch}]} {
  set strap_end [expr {$x + 2 * $m5_strap_width + $m5_strap_spacing}]
  lappend strap_ranges [list [expr {$x - 2 * $track_pitch}] [expr {$strap_end + 2 * $track_pitch}]]
}
foreach channel $channels {
  lassign $channel channel_x0 channel_x1
  lappend strap_ranges [list [expr {$channel_x0 - $bus_pin_margin}] [expr {$channel_x1 + $bus_pin_margin}]]
}

set free_tracks {}
set first_track [expr {int(ceil($bus_pin_margin / $track_pitch))}]
set last_track  [expr {int(floor(($die_width - $bus_pin_margin - $track_offset) / $track_pitch))}]
for {set track $first_track} {$track <= $last_track} {incr track} {
  set x [expr {$track_offset + $track * $track_pitch}]
  set blocked 0
  foreach range $strap_ranges {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_tracks $x
  }
}

set request [port_names req_in*]
set return  [port_names ret_in*]
set control [concat [port_names ctl_in*] rst_in_n]
set bus_bits $control
set request_count [llength $request]
set return_count  [llength $return]
set taken_request 0
set taken_return  0
while {$taken_request < $request_count || $taken_return < $return_count} {
  set request_share [expr {double($taken_request) / $request_count}]
  set return_share  [expr {double($taken_return) / $return_count}]
  if {$taken_return >= $return_count || ($taken_request < $request_count && $request_share <= $return_share)} {
    lappend bus_bits [lindex $request $taken_request]
    incr taken_request
  } else {
    lappend bus_bits [lindex $return $taken_return]
    incr taken_return
  }
}

if {[llength $bus_bits] > [llength $free_tracks]} {
  error "[llength $bus_bits] bus bits need more than [llength $free_tracks] free M5 tracks"
}

set position 0
foreach south_pin $bus_bits {
  set north_pin [string map {req_in req_out ret_in ret_out ctl_in ctl_out rst_in_n rst_out_n} $south_pin]
  if {[string match req_* $south_pin]} {
    lassign [list $north_pin $south_pin] south_pin north_pin
  }
  set track [expr {int(double($position) * [llength $free_tracks] / [llength $bus_bits])}]
  set x [lindex $free_tracks $track]
  place_pin -pin_name $south_pin -layer $bus_pin_layer -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name $north_pin -layer $bus_pin_layer -location [list $x $die_height] -force_to_die_boundary
  incr position
}

puts [format "bus pins: %d bits on %d free M5 tracks" [llength $bus_bits] [llength $free_tracks]]

# ---------------------------------------------------------------- taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# ---------------------------------------------------------------- west keep-out
# The top drops onto the west pins with vias just inside this edge. The
# slice's own wires and cells keep off a strip there on every layer but the
# pin layer, and the abstract carries the blockages, so the top's router
# keeps its spacing to them.
set keepout_x [expr {round($west_keepout_width * $dbu)}]
set keepout_y [expr {round($die_height * $dbu)}]
set tech      [[ord::get_db] getTech]
foreach layer $west_keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $keepout_x $keepout_y
}
# The endcaps stay at the row ends, and no other cell stands in the strip.
set endcap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
create_blockage -region [list $endcap_width 0 $west_keepout_width $die_height]

save_stage 2_floorplan
