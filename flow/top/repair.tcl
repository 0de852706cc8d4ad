# ============================================================================
# repair.tcl
# Top timing repair on extracted wires
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set fast_corner      1
open_stage 8_detail

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- parasitics
# Each round reads the parasitics of sign-off's extractor, run on a DEF of
# the session. This session's own extraction gave the clock trunk about 10%
# less capacitance, which moved the mean clock arrival of the port budgets
# by 18 ps, and repair placed the register-file inputs' hold buffers by it.
proc read_extraction {} {
  set ::env(EXTRACT_DEF)  $::level_dir/8_repair.def
  set ::env(EXTRACT_SPEF) $::level_dir/8_repair.spef
  write_def $::env(EXTRACT_DEF)
  exec {*}$::env(EXTRACT_COMMAND) flow/final_parasitics.tcl > $::level_dir/logs/8_repair_parasitics.log 2>@1
  read_spef -corner slow $::level_dir/8_repair.spef
  read_spef -corner fast $::level_dir/8_repair.spef
  read_sdc constraints/$::level.sdc
  set_propagated_clock [all_clocks]
}

read_extraction
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ---------------------------------------------------------------- slice clock balance
# The tree stage balances each slice against the top's registers on wires
# estimated at the least M5 width, but the spine is routed on wide M7, so
# after routing slice 7 sat about 50 ps late and its register-file inputs
# had no window left between setup at SS and hold at FF. Each slice now
# takes or gives up whole delay buffers at its clock pin, by the mean of
# its two corners' offsets on the extracted wires, and the rounds below
# route the changed clock nets again.
foreach {corner view} {slow SS fast FF} {
  set handle [open $env(SLICE_VIEWS)/${slice_master}_$view.insertion]
  set slice_insertion($corner) [string trim [read $handle]]
  close $handle
  set top_mean($corner) [mean_clock_arrival core_clk $corner]
}

proc slice_offset {slice corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $slice/core_clk]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "repair: no rising arrival at $slice/core_clk at the $corner corner"
  }
  return [expr {($early + $late) / 2 + $::slice_insertion($corner) - $::top_mean($corner)}]
}

proc delay_buffer_at {slice} {
  set net [[[$::block findInst $slice] findITerm core_clk] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match slice_clock_delay* [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

proc balance_slices {} {
  set slices {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      lappend slices [$inst getName]
    }
  }
  set moves_made {}
  foreach slice $slices {
    set inst   [$::block findInst $slice]
    set offset [expr {([slice_offset $slice slow] + [slice_offset $slice fast]) / 2}]
    set moves  [expr {int(round($offset / $::slice_delay_step))}]
    set done   0
    while {$done < $moves} {
      set buffer [delay_buffer_at $slice]
      if {$buffer eq "NULL"} {
        break
      }
      set name  [$buffer getName]
      set cells [get_cells $name]
      if {[llength $cells] != 1} {
        error "repair: $name names [llength $cells] cells"
      }
      remove_buffers $cells
      if {[$::block findInst $name] ne "NULL"} {
        error "repair: $name stays at the clock pin of $slice"
      }
      incr done
    }
    set box [[$inst findITerm core_clk] getBBox]
    set x   [expr {$::west_column / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    while {$done > $moves} {
      insert_buffer -buffer_cell $::clock_root_buffer -load_pins [get_pins $slice/core_clk] -location [list $x $y] \
        -buffer_name slice_clock_delay -net_name slice_clock_delay
      incr done -1
    }
    lappend moves_made [format "%s %.1f ps, %+d" $slice $offset [expr {-$done}]]
  }
  puts "repair: slice clock offsets and buffers taken (+) or given up (-): [join $moves_made {; }]"
}

# ---------------------------------------------------------------- return bus drivers
# The slice's view gives each return, control and reset input the whole
# wire up to its repeater as one pin capacitance, 9.4 fF. A small buffer
# driving that is timed 8 ps slower at the top than on the real wire, and
# its slower edge costs the first slice's repeater another 9 ps, so the
# top's return traverse read 23 ps worse on the views than flat. The
# buffers that repair left in front of the first slice take a strong size.
set bus_driver_buffer BUFx6f_ASAP7_75t_SL

proc strengthen_bus_drivers {} {
  set slice [lindex [lsort -dictionary [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} continue
    $inst getName
  }]] 0]
  set resized 0
  foreach iterm [[$::block findInst $slice] getITerms] {
    if {![regexp {^(ret_in|ctl_in|rst_in_n)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_\w+$} [[$inst getMaster] getName]] &&
          [[$inst getMaster] getName] ne $::bus_driver_buffer} {
        $inst swapMaster [[ord::get_db] findMaster $::bus_driver_buffer]
        incr resized
      }
    }
  }
  puts "repair: $resized buffers in front of $slice set to $::bus_driver_buffer"
}

# ---------------------------------------------------------------- register-file inputs
# Hold on the register-file read inputs was repaired to 3 ps on global
# routes and read -5 ps once extracted, so it is repaired again here.
#
# Those inputs keep only 5 to 20 ps between their setup and hold checks,
# and an RVT or LVT buffer costs up to three times its fast-corner delay at
# the slow corner. Repair here takes SLVT buffers alone, so that each ps of
# hold costs the least setup, and the buffers that earlier repair left on
# those inputs take their SLVT twins, which have the same footprint and
# pins, so no wire moves.
set_dont_use [concat $dont_use_cells $routed_dont_use]

set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match rf_rd_data* [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match BUF* $master]} {
        continue
      }
      if {[regexp {^(.*)_(R|L)$} $master -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
        incr swapped
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "repair: $swapped register-file input buffers swapped to SLVT"

# ---------------------------------------------------------------- repair
# Plain rounds of repair and route. The router can clear the markers at two
# west pins of each slice by detouring their nets, which cost one of them
# 30 ps, so a second round repairs what the first route left.
set drc_report $level_dir/reports/8_route_drc.rpt

# The slices' clocks are balanced, and their changed clock nets routed and
# extracted, before any repair. Repaired on the estimate of a clock net
# whose delay buffer had just gone, slice 6's read inputs read -59.7 ps of
# hold at FF and took six or seven hold buffers each, and after routing
# they kept +54 ps of hold and missed setup by 83.8 ps (run 046).
remove_fillers
global_route -start_incremental
balance_slices
strengthen_bus_drivers
detailed_placement
check_placement -verbose
global_route -end_incremental
filler_placement [concat $decap_masters $filler_masters]
global_connect
detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1

for {set round 1} {$round <= $routed_rounds} {incr round} {
  read_extraction
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  filler_placement [concat $decap_masters $filler_masters]
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1
}

# ---------------------------------------------------------------- read input trim
# A hold buffer is too coarse a step for the read inputs' window: repair
# left a few of them up to 4 ps short of setup at SS with 5 to 16 ps of
# hold at FF to spare. On extracted wires, each such input gives up a hold
# buffer where its hold at FF keeps the margin without it, or else takes a
# stronger one, and the changed nets are routed again.
set trim_setup_margin 2.0
set trim_hold_margin  2.0
# Fast-corner delay that an SLVT BUFx2 takes off when removed, and that one
# resized to BUFx3 takes off, with some allowance
set trim_removed_fast 12.0
set trim_resized_fast 3.0

proc path_hold_buffers {path} {
  set found {}
  foreach point [$path points] {
    set pin [$point pin]
    set inst [$pin instance]
    if {$inst eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match hold* [$db_inst getName]] && [string match BUF* [[$db_inst getMaster] getName]]} {
      lappend found $db_inst
    }
  }
  return [lreverse $found]
}

read_extraction
set trimmed {}
set setup_paths [find_timing_paths -corner slow -from [get_ports rf_rd_data*] -path_delay max -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max [expr {$trim_setup_margin * 1e-12}]]
foreach path $setup_paths {
  set port [[$path startpoint] port_name]
  set hold_path [find_timing_paths -corner fast -from [get_ports $port] -to [$path pin] -path_delay min]
  if {[llength $hold_path] == 0} {
    continue
  }
  set hold [expr {[$hold_path slack] * 1e12}]
  foreach buffer [path_hold_buffers $path] {
    if {$hold - $trim_removed_fast >= $trim_hold_margin} {
      lappend trimmed "[$buffer getName] removed ($port)"
      remove_buffers [get_cells [$buffer getName]]
      break
    }
    if {[[$buffer getMaster] getName] eq "BUFx2_ASAP7_75t_SL" && $hold - $trim_resized_fast >= $trim_hold_margin} {
      lappend trimmed "[$buffer getName] to BUFx3 ($port)"
      $buffer swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
      break
    }
  }
}
puts "repair: read inputs trimmed: [llength $trimmed] ([join $trimmed {, }])"
if {[llength $trimmed] > 0} {
  remove_fillers
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  filler_placement [concat $decap_masters $filler_masters]
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1
}

# ---------------------------------------------------------------- markers
# A marker that the router's own iterations leave stays: slice 6's clock
# net kept a spacing marker on M7 beside the slice's west edge through every
# round of run 048. The wires of each net that a marker names are taken out
# and routed again along their global routes, up to twice.
proc marker_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {srcs:(.*)$} $line -> sources]} {
        foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
          dict set nets $name 1
        }
      }
    }
    close $handle
  }
  return [dict keys $nets]
}
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  set nets [marker_nets $drc_report]
  if {[llength $nets] == 0} {
    break
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "repair: wires of [llength $nets] nets with markers routed again ([join $nets {, }])"
  detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1
}

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "repair: $violations router violations"

# The flow gate reads the count from here.
set handle [open $level_dir/reports/route_violations.txt w]
puts $handle $violations
close $handle

# ---------------------------------------------------------------- reports
read_extraction
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/8_repair_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/8_repair_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_vt_share

save_stage 8_route
write_def $level_dir/8_route.def
