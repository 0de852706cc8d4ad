# ============================================================================
# scan_enable.tcl
# Scan enable held at the registers it reaches
# ============================================================================

# With a constant 1 on an ASAP7 clock gate's SE pin, the timer disables the
# gate's unconditional CLK to GCLK arc, and only the falling edge passes the
# gate. The constant is therefore set on every pin that the scan enable's
# buffer tree reaches except the gates' SE pins, which stay free: a gate
# passes the clock with SE at either value.
proc hold_scan_enable_at_registers {value} {
  set held  0
  set gates 0
  set nets  [list [list [get_nets scan_en] $value]]

  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net net_value
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell   [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]

      if {[regexp {^(BUF|HB|CKBUF)} $master]} {
        lappend nets [list $output $net_value]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend nets [list $output [expr {1 - $net_value}]]
      } elseif {[regexp {^ICG} $master]} {
        incr gates
      } else {
        # Scan flip-flop or slice scan_en pin: shift selects SI
        set_case_analysis $net_value $pin
        incr held
      }
    }
  }

  set all_gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
  if {$held == 0 || $gates == 0 || $gates != $all_gates} {
    error "scan_enable: the tree of scan_en reached $held register pins and $gates of $all_gates clock gates"
  }
  puts "scan_enable: scan_en held at $held pins, $gates clock gate pins left free"
}
