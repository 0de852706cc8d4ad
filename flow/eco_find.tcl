# ============================================================================
# eco_find.tcl
# Threshold swaps for the last setup misses after routing
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set fast_corner      1
open_stage 8_route

# ---------------------------------------------------------------- parasitics
# This session only reads the routed database, and the swaps are applied by
# the final stage to a fresh copy. Its parasitics come from the extractor
# that the final stage and sign-off run, on the routed DEF, so that it
# chooses on the figures that are then timed.
set env(EXTRACT_DEF)  $level_dir/8_route.def
set env(EXTRACT_SPEF) $level_dir/reports/eco.spef
exec {*}$env(EXTRACT_COMMAND) flow/final_parasitics.tcl > $level_dir/logs/9_eco_parasitics.log 2>@1
read_spef -corner slow $level_dir/reports/eco.spef
read_spef -corner fast $level_dir/reports/eco.spef

# The constraints hang each port budget on the register nearest the mean
# clock arrival, so they are read again on the extracted wires. Chosen on
# the database's own estimate, that register sat 4 ps later than the final
# stage's, and rf_wr_data[248] of run 039 read +0.4 ps here and -4.5 ps there.
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- register-file read inputs
# A read input meets setup at SS and hold at FF through the same cells, and
# at the top its window between the two checks was 1 to 10 ps. The port
# buffer and the hold buffers that the flow puts on each read input were RVT,
# whose slow-corner delay is about 2.5 times its fast-corner one; on
# rf_rd_data[201] of run 031 the three took 110 ps at SS and 45 ps at FF.
# Their SLVT twins have the same footprint and pins, so no wire moves: the
# same path took 49 ps less at SS and 11 ps less at FF, and the top, which
# repairs hold there with SLVT buffers alone, keeps the difference. The
# buffers nearest the register keep their cells where the slice's own hold
# would otherwise fall below the read margin.
# The swaps stay applied in this session, so the checks below see them.
set read_swaps {}
set read_kept  {}
if {[info exists eco_slvt_input_ports]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $eco_slvt_input_ports [$bterm getName]]} {
      continue
    }
    # The buffers in order from the port
    set chain {}
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![string match BUF* $master] || [$inst isDoNotTouch]} {
          continue
        }
        lappend chain $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    # Each buffer from the port on takes its twin while the input's hold
    # keeps the margin; the first that would break it, and those behind it,
    # keep their cells.
    set port [get_ports [$bterm getName]]
    set whole 1
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF\w*)_ASAP7_75t_(R|L)$} $master -> size]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
      set hold [find_timing_paths -from $port -path_delay min]
      if {[llength $hold] == 0 || [$hold slack] < $eco_read_hold_margin * 1e-12} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set whole 0
        break
      }
      lappend read_swaps [list [$inst getName] ${size}_ASAP7_75t_SL [$hold slack]]
    }
    if {!$whole} {
      lappend read_kept [$bterm getName]
    }
  }
}

# ---------------------------------------------------------------- candidates
# A register whose data pin keeps less than the ECO margin of setup slack at
# the slow corner takes its LVT twin, which has the same footprint and pins,
# so no wire moves. The faster twin launches earlier and has other hold
# times, so it is taken only where hold into the register, at any of its
# inputs, and out of it keeps the hold margin.
# Each port buffer steps to a faster size: the plain BUFx4 is slower than
# BUFx3 on these loads.
set eco_output_next   {BUFx2 BUFx3 BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx6f BUFx10 BUFx8 BUFx10 BUFx10 BUFx12f}
# The register's drive strengths, each larger one tried in its own
# threshold: on rf_wr_data[243] of run 039, SDFHx3 read 3 ps worse than
# SDFHx2 and SDFHx4 27 ps better.
set eco_register_sizes {SDFHx1 SDFHx2 SDFHx3 SDFHx4}

# Setup slack of the path to an output pin, and the worst setup and hold
# of the paths into and out of a register, in ps.
proc eco_slack_to {pin} {
  set path [find_timing_paths -to $pin -path_delay max]
  return [expr {[llength $path] ? [$path slack] * 1e12 : 1e6}]
}

proc eco_register_slacks {cell} {
  set worst {}
  foreach {delay dir} {max -from max -to min -from min -to} {
    set path [find_timing_paths $dir $cell -path_delay $delay]
    lappend worst [expr {[llength $path] ? [$path slack] * 1e12 : 1e6}]
  }
  return $worst
}

# Tries the port buffer's next size and each larger size of the launching
# register, and returns {inst master} of the best, or "" if none gains.
# A register is taken only if its other paths keep the ECO margins, or
# their slack where it was below them.
proc eco_best_resize {pin driver size start} {
  set base [eco_slack_to $pin]
  set candidates {}
  if {[dict exists $::eco_output_next $size]} {
    lappend candidates [list $driver [dict get $::eco_output_next $size]_ASAP7_75t_SL]
  }
  if {$start ne "NULL" && $start ne ""} {
    set cell [$start instance]
    set reg  [sta::sta_to_db_inst $cell]
    if {$reg ne "NULL" && ![$reg isDoNotTouch] &&
        [regexp {^(SDFHx[0-9])_ASAP7_75t_(SL|L|R)$} [[$reg getMaster] getName] -> rsize flavor]} {
      set index [lsearch -exact $::eco_register_sizes $rsize]
      if {$index >= 0} {
        foreach larger [lrange $::eco_register_sizes [expr {$index + 1}] end] {
          lappend candidates [list $reg ${larger}_ASAP7_75t_$flavor $cell]
        }
      }
    }
  }
  set best ""
  set best_gain 0.0
  foreach candidate $candidates {
    lassign $candidate inst master cell
    set old  [[$inst getMaster] getName]
    set is_register [expr {$cell ne ""}]
    if {$is_register} {
      set before [eco_register_slacks $cell]
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set gain [expr {[eco_slack_to $pin] - $base}]
    set kept 1
    if {$is_register} {
      set margins [list $::eco_setup_margin $::eco_setup_margin $::eco_hold_margin $::eco_hold_margin]
      foreach was $before now [eco_register_slacks $cell] margin $margins {
        if {$now < $margin && $now < $was} {
          set kept 0
        }
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $old]
    if {$kept && $gain > $best_gain} {
      set best [lrange $candidate 0 1]
      set best_gain $gain
    }
  }
  return $best
}

set swaps   {}
set resizes {}
set seen  {}
# An output port is held to a wider margin: after the resized cells are
# legalized and their nets routed again, the final stage read the outputs
# of run 039 up to 5.5 ps worse than this session.
set eco_output_margin [expr {max($eco_setup_margin, $eco_output_margin)}]
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
             -slack_max [expr {$eco_output_margin * 1e-12}]]
foreach path $paths {
  set pin  [$path pin]
  if {![$pin is_top_level_port] && [$path slack] >= $eco_setup_margin * 1e-12} {
    continue
  }
  # At an output port the port buffer, or else the register that launches
  # the path, takes the faster twin. This session checks an output budget
  # against the early arrival of its reference register, sign-off against
  # the late one, and flat timing as this session does: the outputs are
  # closed on the early arrival, the stricter reading (on rf_wr_data[243]
  # of run 031 it read -15.1 ps where sign-off passed).
  if {[$pin is_top_level_port]} {
    # The port's own buffer goes first, one threshold faster, if it has one.
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver [sta::sta_to_db_inst [$candidate instance]]
      }
    }
    if {$driver ne "" && ![$driver isDoNotTouch] && ![dict exists $seen [$driver getName]] &&
        [regexp {^(BUF\w*)_ASAP7_75t_(SL|L|R)$} [[$driver getMaster] getName] -> size flavor]} {
      dict set seen [$driver getName] 1
      set hold_out [find_timing_paths -to $pin -path_delay min]
      if {[llength $hold_out] > 0 && [$hold_out slack] < $eco_hold_margin * 1e-12 + 5e-12} {
        continue
      }
      if {$flavor ne "SL"} {
        lappend swaps [list [$driver getName] ${size}_ASAP7_75t_[expr {$flavor eq "R" ? "L" : "SL"}] [$path slack]]
        continue
      }
      # Behind an SLVT port buffer, either that buffer takes the next size
      # or the launching register a larger one; each is tried in this
      # session on the routed wires, and the one that gains most is taken
      # if it gains at all. A stronger register took rf_wr_data[243] of run 031 from
      # -15.1 to +12.4 ps, where a larger port buffer lost 3 ps, since the
      # register drove the long wire to the port band through a small
      # inverter. Either moves cells and wires, so the final stage routes
      # those nets again.
      # Up to three steps are taken, while the port stays below the margin.
      set stepped 0
      for {set step 0} {$step < 3 && [eco_slack_to $pin] < $eco_output_margin} {incr step} {
        regexp {^(BUF\w*)_ASAP7_75t_} [[$driver getMaster] getName] -> size
        set choice [eco_best_resize $pin $driver $size [$path startpoint]]
        if {$choice eq ""} {
          break
        }
        lassign $choice inst master
        dict set seen [$inst getName] 1
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend resizes [list [$inst getName] $master [$path slack]]
        set stepped 1
      }
      if {$stepped} {
        continue
      }
    }
    set start [[$path startpoint] instance]
    if {$start eq "NULL" || $start eq ""} {
      continue
    }
    set pin ""
    foreach candidate [get_pins -of_objects $start] {
      if {[$candidate port_name] eq "D"} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      continue
    }
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(SDFH|DFFH)\w*_ASAP7_75t_R$} $master]} {
    continue
  }
  set hold_in  [find_timing_paths -to [$pin instance] -path_delay min]
  set hold_out [find_timing_paths -from [$pin instance] -path_delay min]
  if {[llength $hold_in] == 0 || [$hold_in slack] < $hold_margin * 1e-12} {
    continue
  }
  if {[llength $hold_out] > 0 && [$hold_out slack] < $hold_margin * 1e-12} {
    continue
  }
  lappend swaps [list [$inst getName] [regsub {_R$} $master _L] [$path slack]]
}

# ---------------------------------------------------------------- hold buffers on setup misses
# Hold repair pads a path on the estimates before routing. On the extracted
# wires some of those paths keep far more hold than the margin at the fast
# corner and miss setup at the slow one: u_capture.write_data[459] of run
# 043 read -0.2 ps of setup at SS and +20.5 ps of hold at FF through an RVT
# hold buffer of 24 ps at SS and 12 ps at FF. Such a buffer, where a setup
# path through it keeps less than the output margin, takes its SLVT twin,
# which has the same footprint and pins, if the end gains and every hold
# path through the buffer keeps the ECO margin. Each hold buffer is asked
# on its own: the search for the worst ends above missed write_data[459]
# at +0.3 ps in this session. The wider margin is taken because this
# session, with both corners loaded, read that end 0.5 ps better than the
# final stage's one-corner timing. The swaps stay applied in this session.
# A search through a pin can give one path a corner; the worst counts.
proc eco_worst {paths} {
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}
set hold_buffer_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] || [$inst isDoNotTouch] ||
      [dict exists $seen [$inst getName]] ||
      ![regexp {^(\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
    continue
  }
  set pin  [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set late [eco_worst [find_timing_paths -through $pin -path_delay max]]
  if {$late eq "" || [$late slack] >= $eco_output_margin * 1e-12 ||
      [[$late pin] is_top_level_port]} {
    continue
  }
  set end    [$late pin]
  set old    [[$inst getMaster] getName]
  set before [eco_slack_to $end]
  $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  set hold [eco_worst [find_timing_paths -through $pin -path_delay min]]
  set gain [expr {[eco_slack_to $end] - $before}]
  if {$hold eq "" || [$hold slack] < $eco_hold_margin * 1e-12 || $gain <= 0} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    continue
  }
  dict set seen [$inst getName] 1
  lappend swaps [list [$inst getName] ${stem}_ASAP7_75t_SL [$late slack]]
  incr hold_buffer_swaps
}
puts "eco: $hold_buffer_swaps hold buffers on setup ends swapped to SLVT"

# ---------------------------------------------------------------- hold on scan hops
# A scan hop from a fast register's output straight into the next one's
# scan input can end below the hold margin at the fast corner once the
# clock tree is routed. The launching SLVT or LVT register then takes the
# next slower twin, about 5 ps slower, if every setup path out of it keeps
# that over the ECO margin. On a path to an output port the flow's timer
# charges more clock derate than sign-off, of which eco_port_offset is
# given back.
set hold_paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max [expr {$eco_hold_margin * 1e-12}]]
foreach path $hold_paths {
  if {[[$path pin] port_name] ne "SI"} {
    continue
  }
  set start [[$path startpoint] instance]
  if {$start eq "NULL" || $start eq ""} {
    continue
  }
  set inst   [sta::sta_to_db_inst $start]
  set master [[$inst getMaster] getName]
  if {[dict exists $seen [$inst getName]] || [$inst isDoNotTouch] ||
      ![regexp {^(SDFH\w*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
    continue
  }
  dict set seen [$inst getName] 1
  set setup_out [find_timing_paths -from $start -path_delay max]
  if {[llength $setup_out] > 0} {
    set slack [$setup_out slack]
    if {[[$setup_out pin] is_top_level_port]} {
      set slack [expr {$slack + $eco_port_offset * 1e-12}]
    }
    if {$slack < ($eco_setup_margin + 5) * 1e-12} {
      continue
    }
  }
  lappend swaps [list [$inst getName] $stem[expr {$flavor eq "SL" ? "L" : "R"}] [$path slack]]
}

# ---------------------------------------------------------------- swap list
# The list is Tcl that the final stage sources.
set handle [open $level_dir/9_eco.tcl w]
puts $handle "# Generated by flow/eco_find.tcl from the routed database"
foreach swap $read_swaps {
  lassign $swap name master slack
  puts $handle [format "eco_swap {%s} %s ;# read input, hold %.1f ps" $name $master [expr {$slack * 1e12}]]
}
foreach swap $swaps {
  lassign $swap name master slack
  puts $handle [format "eco_swap {%s} %s ;# %.1f ps" $name $master [expr {$slack * 1e12}]]
}
foreach resize $resizes {
  lassign $resize name master slack
  puts $handle [format "eco_resize {%s} %s ;# %.1f ps" $name $master [expr {$slack * 1e12}]]
}
close $handle
puts [format "eco: %d read input buffers swapped to SLVT; %d read inputs kept some of their cells (%s)" \
  [llength $read_swaps] [llength $read_kept] [join $read_kept { }]]
puts [format "eco: %d port buffers or launching registers resized" [llength $resizes]]
puts [format "eco: %d registers swapped, from %d setup ends below %.1f ps and %d hold ends below %.1f ps" \
  [expr {[llength $swaps] - $hold_buffer_swaps}] [llength $paths] $eco_setup_margin [llength $hold_paths] $eco_hold_margin]
