# ============================================================================
# floorplan.tcl
# Top outline, slice stack, pins, bus band and taps
# ============================================================================

source flow/common.tcl
source flow/top/bus_registers.tcl

set slice_views $env(SLICE_VIEWS)
lappend macro_lefs $slice_views/$slice_master.lef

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

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------- slices
# Slices are taken in the order of their index, slice 0 southmost.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set slice_count [llength $slices]

set slice_cell   [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_cell getWidth]]
set slice_height [microns [$slice_cell getHeight]]

# ---------------------------------------------------------------- top region
# The top's own cells are counted with every flip-flop at the size of its
# scan twin, which replaces it after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt] &&
      [dict exists $scan_flop_map $plain]} {
    set master [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$vt"]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set die_width  [expr {$west_column + $slice_width}]
set top_height [expr {$cell_area / ($top_utilization * $die_width)}]

# ---------------------------------------------------------------- stack
# The slice pitch is the slice height and the target channel, rounded to the
# slice grid.
set slice_pitch [expr {round(($slice_height + $channel_target) / $slice_grid_y) * $slice_grid_y}]
set channel     [expr {$slice_pitch - $slice_height}]
if {$channel > $channel_limit} {
  error [format "channel of %.3f um is over the %.1f um limit" $channel $channel_limit]
}

# The slice height is not a whole number of y steps, so neither is the
# channel. Slice 0 is put on the grid by rounding the top region and
# channel up together, which leaves the region a whole number of rows.
set stack_base [expr {ceil(($top_height + $channel) / $slice_grid_y - 1e-9) * $slice_grid_y}]
set top_height [expr {$stack_base - $channel}]
set stack_top  [expr {$stack_base + ($slice_count - 1) * $slice_pitch + $slice_height}]
set die_height [expr {$stack_top + $north_strip}]

puts [format "outline: %.3f x %.3f um, top region %.3f um tall for %.1f um2 of cells" \
  $die_width $die_height $top_height $cell_area]
puts [format "stack: slices %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
  $slice_width $slice_height $slice_pitch $channel]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site $site
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- slice placement
set index 0
foreach slice $slices {
  set y [expr {$stack_base + $index * $slice_pitch}]
  place_macro -macro_name [$slice getName] -location [list $west_column $y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  incr index
}

# ---------------------------------------------------------------- slice west edge
# The slice's abstract blocks M2, M3, M5 and M6 from its west edge on, so
# top cells and wires that end flush with that edge break the spacing to it.
# A narrow strip west of each slice keeps cells and M2 and M3 wires off it.
set tech [[ord::get_db] getTech]
foreach slice $slices {
  set box  [$slice getBBox]
  set edge [$box xMin]
  set gap  [expr {round($slice_edge_gap * $dbu)}]
  odb::dbBlockage_create $block [expr {$edge - $gap}] [$box yMin] $edge [$box yMax]
  foreach layer {M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$edge - $gap}] [$box yMin] $edge [$box yMax]
  }
}

# ---------------------------------------------------------------- rows
# Between the top region and the north strip, rows remain in the west column
# only, so the channels carry the bus wires and nothing else.
set site_width   [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set column_sites [expr {round($west_column / $site_width)}]

foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {[microns $y] < $top_height - 1e-6 || [microns $y] >= $stack_top - 1e-6} {
    continue
  }
  set name     [$row getName]
  set row_site [$row getSite]
  set orient   [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $column_sites [$row_site getWidth]
}

# ---------------------------------------------------------------- bus band
# The request capture, return broadcast, control and slice reset registers
# are fenced into a band along the north edge of the top region. Without it
# the placer puts them halfway to the sampler pins, which adds up to half the
# region's height to the strip traverse, the tightest path of the block. The
# band is filled in placement, because the scan swap rebuilds the flops.
set band_cells [bus_registers [lindex $slices 0]]
set band_area  0.0
set register_count 0
foreach inst $band_cells {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} {
    set master [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$vt"]
    incr register_count
  }
  set band_area [expr {$band_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set band_height [expr {$band_area / ($band_utilization * $die_width)}]
set band_height [expr {ceil($band_height / (2 * $row_height)) * 2 * $row_height}]
set band_bottom [expr {$top_height - $band_height}]

set band_region [odb::dbRegion_create $block bus_band]
$band_region setRegionType EXCLUSIVE
odb::dbBox_create $band_region 0 [expr {round($band_bottom * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($top_height * $dbu)}]

puts [format "bus band: %d registers and %d other cells, %.1f um2, %.3f um tall" \
  $register_count [expr {[llength $band_cells] - $register_count}] $band_area $band_height]

# ---------------------------------------------------------------- west pins
# Each register-file pin of the top lies at the height of the slice pin that
# it feeds or reads, so that its wire and buffer run straight across the
# west column.
proc slice_iterm {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::slice_master} {
      return $iterm
    }
  }
  return NULL
}

set west_count 0
foreach bterm [$block getBTerms] {
  if {![string match rf_* [$bterm getName]]} {
    continue
  }
  set iterm [slice_iterm $bterm]
  if {$iterm eq "NULL"} {
    error "[$bterm getName] reaches no slice pin"
  }
  set box [$iterm getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name [$bterm getName] -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
  incr west_count
}

# ---------------------------------------------------------------- south data pins
# Sampler data bit i lies under the slice 0 pin that carries it, so the
# request and return data run straight through the top region. Return data
# sits in the return beat above the read and write-back fields, whose width
# is 27 bits plus eight for each lane of a slice.
set slice_zero [lindex $slices 0]
set lanes 0
foreach mterm [$slice_cell getMTerms] {
  if {[string match rf_wr_mask* [$mterm getName]]} {
    incr lanes
  }
}
set return_data_lsb [expr {27 + 8 * $lanes}]

proc slice_pin_x {slice pin} {
  set box [[$slice findITerm $pin] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set used_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^smp_req_data\[([0-9]+)\]$} $name -> bit]} {
    set x [slice_pin_x $slice_zero "req_out\[$bit\]"]
  } elseif {[regexp {^smp_rsp_data\[([0-9]+)\]$} $name -> bit]} {
    set x [slice_pin_x $slice_zero "ret_in\[[expr {$return_data_lsb + $bit}]\]"]
  } else {
    continue
  }
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  lappend used_x $x
}

# ---------------------------------------------------------------- south control pins
# The other pins are spread in groups from west to east over the free M5
# tracks. The clock comes first, next to the west column, because the spine
# up the column to slice 7 is its longest branch. The test pins follow,
# since the slice chains run up the column too, then the sequencer, the
# sampler sideband and the AHB-Lite port with its clock and reset.
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ![regexp {^smp_(req|rsp)_data} $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

set south_pins [concat \
  core_clk [port_names scan_in*] [port_names scan_out*] scan_en test_mode core_rst_n \
  [port_names seq_*] [port_names smp_*] [port_names ahb_*] fab_clk fab_rst_n]

# Tracks under the M5 straps and next to a data pin are skipped.
set blocked {}
for {set x $m5_strap_offset} {$x < $die_width} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend blocked [list [expr {$x - 2 * $track_pitch}] \
    [expr {$x + 2 * $m5_strap_width + $m5_strap_spacing + 2 * $track_pitch}]]
}
foreach x $used_x {
  lappend blocked [list [expr {$x - 1.5 * $track_pitch}] [expr {$x + 1.5 * $track_pitch}]]
}

set free_tracks {}
set first_track [expr {int(ceil($south_pin_margin / $track_pitch))}]
set last_track  [expr {int(floor(($die_width - $south_pin_margin - $track_offset) / $track_pitch))}]
for {set track $first_track} {$track <= $last_track} {incr track} {
  set x [expr {$track_offset + $track * $track_pitch}]
  set free 1
  foreach range $blocked {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend free_tracks $x
  }
}

if {[llength $south_pins] > [llength $free_tracks]} {
  error "[llength $south_pins] south pins need more than [llength $free_tracks] free M5 tracks"
}

set position 0
foreach pin $south_pins {
  set track [expr {int(double($position) * [llength $free_tracks] / [llength $south_pins])}]
  place_pin -pin_name $pin -layer $south_pin_layer -location [list [lindex $free_tracks $track] 0] \
    -force_to_die_boundary
  incr position
}

puts [format "pins: %d west, %d south data, %d south control on %d free M5 tracks" \
  $west_count [llength $used_x] [llength $south_pins] [llength $free_tracks]]

# ---------------------------------------------------------------- taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master

save_stage 2_floorplan
