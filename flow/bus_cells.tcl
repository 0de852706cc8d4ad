# ============================================================================
# bus_cells.tcl
# Bus gates and repeaters fixed under their pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

# ---------------------------------------------------------------- bands
# The bus cells lie in one band per bus, straight above the SRAM row and
# its halo, because nothing can sit lower over the SRAMs. That is also the
# best height for timing. A return bit then has its longer wire (about
# 49 um) behind its own buffer's input, where the capture registers of the
# band tap it anyway, and only 28 um on to the north pin. The output buffer
# of a request bit drives the long wire south, and its launch and station
# registers sit in the band just above it, which keeps the 160 ps launch
# path short.
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set band_floor [expr {$sram_top + int($sram_halo * $dbu)}]
set band_floor [expr {$core_bottom + int(ceil(double($band_floor - $core_bottom) / $row_height)) * $row_height}]

set request_y  $band_floor
set return_y   [expr {$band_floor + $request_band_rows * $row_height}]

proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc expect_master {inst pattern what} {
  if {$inst eq "" || ![string match $pattern [[$inst getMaster] getName]]} {
    error "bus cells: $what is not a $pattern cell"
  }
}

# ---------------------------------------------------------------- bus cells
# Each output pin of a bus is driven by its own gate or repeater, found
# from the pin and centred on the pin's x, which the input pin on the other
# edge shares. A request bit has three more cells behind its output buffer,
# the merge gate, its inverting port buffer and its local gate, and a return
# bit the capture tap beside its repeater, on the repeater's input; all take
# the same x.
set bus_cells {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {req_out*} $name] && ![string match {ret_out*} $name] &&
      ![string match {ctl_out*} $name] && $name ne "rst_out_n"} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq ""} {
    error "bus pin $name has no driving cell"
  }

  set cells [list $driver]
  set kept_nets {}
  if {[string match {req_out*} $name]} {
    expect_master $driver BUF* "the driver of $name"
    set merged [[$driver findITerm A] getNet]
    set merge  [net_driver $merged]
    expect_master $merge OAI21* "the gate behind $name"
    set upstream [[$merge findITerm A1] getNet]
    set input    [net_driver $upstream]
    expect_master $input INV* "the port buffer behind $name"
    set local_net [[$merge findITerm B] getNet]
    set local     [net_driver $local_net]
    expect_master $local AOI21* "the local gate behind $name"
    lappend cells $merge $input $local
    lappend kept_nets $merged $upstream $local_net
  }
  # The five return bits that no register takes have no tap.
  if {[string match {ret_out*} $name]} {
    set upstream [[$driver findITerm A] getNet]
    foreach iterm [$upstream getITerms] {
      set tap [$iterm getInst]
      if {$tap ne $driver && [$iterm isInputSignal] && [string match *u_return_tap* [$tap getName]]} {
        expect_master $tap BUF* "the capture tap beside $name"
        lappend cells $tap
      }
    }
  }

  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set y     [expr {[string match {req_out*} $name] ? $request_y : $return_y}]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set x     [expr {($pin_x - $width / 2) / $site_width * $site_width}]
    $cell setOrient R0
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend bus_cells [list $cell $y]

    # The pass-through wires keep exactly their own cells in every slice, so
    # no repair may buffer them or resize a cell.
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL" && [llength [$pin_net getBTerms]] > 0} {
        lappend kept_nets $pin_net
      }
    }
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
}

# ---------------------------------------------------------------- launch and station registers
# A launch or station register reaches req_out through its QN inverter, the
# merge gate and the output buffer within 160 ps. The synthesized x1 flop
# takes 60 to 100 ps of that, so the flop and its inverter get the fastest
# pair. The inverter and its net are kept from repair here, and the flop
# once the clock tree is built, since the tree builder must reach it. Before
# the scan swap there is no scan flop to take the fast one.
set db              [ord::get_db]
set launch_flop     [$db findMaster $launch_flop_master]
set launch_inverter [$db findMaster $launch_inverter_master]
set launch_swapped  0
foreach pair [launch_pairs] {
  lassign $pair flop inverter
  $inverter swapMaster $launch_inverter
  $inverter setDoNotTouch 1
  [[$inverter findITerm Y] getNet] setDoNotTouch 1
  if {[string match SDFH* [[$flop getMaster] getName]]} {
    $flop swapMaster $launch_flop
    incr launch_swapped
  }
}
puts "bus cells: $launch_swapped launch and station registers set to $launch_flop_master"

# ---------------------------------------------------------------- legalize
# About 3300 cells do not fit in one row at their pins' x, so each band
# is a few rows deep. Cells are taken from west to east, and each goes to
# the row of its band where it lands nearest its pin, clear of the taps.
# The placer cannot do this yet, as it would move the unplaced logic too.
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc first_free_x {x width row_y} {
  if {![dict exists $::blocked $row_y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach range [dict get $::blocked $row_y] {
      lassign $range low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {int(ceil(double($high) / $::site_width)) * $::site_width}]
        set moved 1
      }
    }
  }
  return $x
}

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set die_right [[$block getCoreArea] xMax]
set worst 0
foreach band [list [list $request_y $request_band_rows] [list $return_y $return_band_rows]] {
  lassign $band band_y band_rows
  set members {}
  foreach cell $bus_cells {
    lassign $cell inst y
    if {$y == $band_y} {
      lappend members [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  set cursor [lrepeat $band_rows 0]
  foreach member [lsort -integer -index 1 $members] {
    lassign $member inst target
    set width [[$inst getMaster] getWidth]
    set best {}
    for {set row 0} {$row < $band_rows} {incr row} {
      set row_y [expr {$band_y + $row * $row_height}]
      set x [first_free_x [expr {max($target, [lindex $cursor $row])}] $width $row_y]
      if {$x + $width > $die_right} {
        continue
      }
      set cost [expr {abs($x - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $row_y]
      }
    }
    if {$best eq ""} {
      error "bus cell [$inst getName] finds no site in its band"
    }
    lassign $best cost row x row_y
    lset cursor $row [expr {$x + $width}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set worst [expr {max($worst, $cost)}]
  }
}

puts [format "bus cells: %d fixed, request band from %.2f um, return band from %.2f um, farthest %.2f um from its pin" \
  [llength $bus_cells] [expr {double($request_y) / $dbu}] [expr {double($return_y) / $dbu}] [expr {double($worst) / $dbu}]]
