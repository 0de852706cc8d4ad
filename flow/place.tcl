# ============================================================================
# place.tcl
# Global placement, scan stitching and legal placement
# ============================================================================

source flow/common.tcl

open_stage 4_scan

# ---------------------------------------------------------------- bus cells
source flow/bus_cells.tcl

# ---------------------------------------------------------------- port buffers
# Every other port that switches gets a buffer of its own. The bus nets are
# kept from repair by now, so their pins keep the one bus cell alone.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ---------------------------------------------------------------- register-file band
# The register-file port registers and their port buffers are kept in a
# band along the west edge, beside their pins, because the bank takes most
# of the cycle. Each is found from its port net, through the port buffer
# and any inverter, up to the first flip-flop. The write data registers
# stay free, because half of them load straight from the SRAM outputs at
# the east end.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set band_cells {}
foreach bterm [$block getBTerms] {
  set name    [$bterm getName]
  set matched 0
  foreach pattern $rf_band_ports {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst in $band_cells} {
        continue
      }
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend band_cells $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend band_cells $inst
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
}

# The write data registers stay free, but their port buffers join the band.
# Left beside their registers, up to 105 um from the pin, they hid that wire
# in the view's pin capacitance (25 fF), and the top chained repeaters in the
# west column to meet the pin's load limit.
set write_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $rf_band_buffer_ports {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && $inst ni $band_cells} {
      lappend band_cells $inst
      incr write_buffers
    }
  }
}
puts "place: $write_buffers write data port buffers in the west band"

set die     [$block getDieArea]
set region  [odb::dbRegion_create $block rf_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$die xMin] [$die yMin] \
  [expr {[$die xMin] + round($rf_band_width * $dbu)}] [$die yMax]
set group [odb::dbGroup_create $region rf_band]
foreach inst $band_cells {
  $group addInst $inst
}
puts "place: [llength $band_cells] register-file port cells in the west band"

# ---------------------------------------------------------------- global placement
source $::env(LAYOUT_HOOKS)
place_cells_global $place_density $place_seed

# ---------------------------------------------------------------- scan chains
source flow/scan_stitch.tcl

# The scan ports have loads only now, so they get their buffers here.
foreach port [get_ports {scan_in* scan_out*}] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer \
    -buffer_name scan_port -net_name scan_port
}

# ---------------------------------------------------------------- repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $level_dir/reports/5_place_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/5_place_electrical.txt

save_stage 5_place
write_def $level_dir/5_place.def
