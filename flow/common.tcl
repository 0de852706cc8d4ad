# ============================================================================
# common.tcl
# Views, settings and stage hand-over
# ============================================================================

set level     $env(LEVEL)
set level_dir $env(LEVEL_DIR)
set platform  $env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

source flow/settings/$level.tcl

# ---------------------------------------------------------------- views
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_64x256.lef]
set rc_rules   $platform/rcx_patterns.rules

set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram7_64x256.lib

# The top times each slice by its view of the slow corner.
if {[info exists slice_master] && [info exists env(SLICE_VIEWS)]} {
  lappend slow_libs $env(SLICE_VIEWS)/${slice_master}_SS.lib
}

# Small cells crowd the pins and DFFHQx4 has no scan twin. Scan flops stay
# usable, so that repair can size and swap the launch registers, as do the
# bus cells and clock gates that the RTL instantiates.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL*}

proc corner_view {lib corner} {
  if {$corner eq "fast"} {
    return [string map {_SS_ _FF_ _SS. _FF.} $lib]
  }
  return $lib
}

proc read_timing_views {{corner slow}} {
  foreach lib $::slow_libs {
    read_liberty [corner_view $lib $corner]
  }
  set_dont_use $::dont_use_cells
}

# From the clock tree on, a stage sets fast_corner, so that hold is also
# repaired at the fast corner. The SRAM has a typical view only, which both
# corners share.
proc read_corner_views {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [corner_view $lib fast]
  }
  set_dont_use $::dont_use_cells
}

# ---------------------------------------------------------------- stages
# A stage behind the clock tree sets clock_tree_built first, so that the
# port budgets count from the tree's mean arrival.
proc open_stage {name} {
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  read_db $::level_dir/$name.odb
  if {[info exists ::fast_corner] && $::fast_corner} {
    read_corner_views
  } else {
    read_timing_views
  }
  read_sdc constraints/$::level.sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

# Final timing takes one corner a session and reads the parasitics ahead of
# the SDC, as sign-off does. The SDC hangs every port budget on the register
# nearest the mean clock arrival. Chosen on unextracted wires, or for both
# corners at once, that register is another than sign-off's, and the
# request inputs then read 7 ps more hold at FF than sign-off gives them.
proc open_corner {name corner {sdc ""}} {
  if {$sdc eq ""} {
    set sdc constraints/$::level.sdc
  }
  set ::clock_tree_built 1
  read_db $::level_dir/$name.odb
  read_timing_views $corner
  source $::platform/setRC.tcl
  read_spef $::level_dir/$name.spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  write_db $::level_dir/$name.odb
}

# ---------------------------------------------------------------- abstract
# Writes the block's abstract: the layout tool's closed abstract with the
# real shapes within 1 um of the edges, and on the pin layers the exact
# shapes there, each pin's own wire in its pin (flow/abstract_pins.py).
proc write_edge_abstract {lef} {
  source $::env(LAYOUT_HOOKS)
  set closed $lef.closed
  set exact  $lef.exact
  write_block_abstract 1.0 $closed
  write_abstract_lef -bloat_factor 0 $exact
  puts [exec python3 flow/abstract_pins.py $closed $exact 1.0 $lef]
  file delete $closed $exact
}

# ---------------------------------------------------------------- threshold share
proc report_vt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "vt: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# ---------------------------------------------------------------- capture taps
# Setup repair removes buffers from the paths it works on, the capture taps
# among them, since the layout tool's timer sees the port budgets as misses
# (run 043 lost 507 of 637 taps at the tree and more at global route), and
# hold repair then finds no net behind the tap that it may pad. The taps are
# kept through setup repair and freed for hold repair.
proc keep_capture_taps {keep} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match capture_tap* [$inst getName]]} {
      $inst setDoNotTouch $keep
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------- launch registers
# Behind the output buffer of each request bit, the merge gate takes the
# local gate on B, and the local gate takes the launch register on A1 and
# the station register on B, each from its flop's QN through one inverter.
# Returns {flop inverter} pairs, and fails unless every bit gives both.
proc launch_pairs {} {
  set driver {{net} {
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getInst]
        }
      }
    }
    return {}
  }}

  set pairs {}
  set bits  0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {req_out*} [$bterm getName]]} {
      continue
    }
    incr bits
    set output [apply $driver [$bterm getNet]]
    if {$output eq ""} {
      continue
    }
    set merge [apply $driver [[$output findITerm A] getNet]]
    if {$merge eq "" || ![string match OAI21* [[$merge getMaster] getName]]} {
      continue
    }
    set local [apply $driver [[$merge findITerm B] getNet]]
    if {$local eq "" || ![string match AOI21* [[$local getMaster] getName]]} {
      continue
    }
    foreach pin {A1 B} {
      set inverter [apply $driver [[$local findITerm $pin] getNet]]
      if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
        continue
      }
      # Repair may have put a buffer behind the inverter, where the flop also
      # drives the next scan input.
      set flop [apply $driver [[$inverter findITerm A] getNet]]
      while {$flop ne "" && [string match BUF* [[$flop getMaster] getName]]} {
        set flop [apply $driver [[$flop findITerm A] getNet]]
      }
      if {$flop ne "" && [regexp {^(SDFH|DFFHQN)x} [[$flop getMaster] getName]]} {
        lappend pairs [list $flop $inverter]
      }
    }
  }

  if {[llength $pairs] < 2 * $bits} {
    error "launch_pairs: [llength $pairs] flop and inverter pairs behind $bits request merge gates, [expr {2 * $bits}] expected"
  }
  return $pairs
}
