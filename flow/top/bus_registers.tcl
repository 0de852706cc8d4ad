# ============================================================================
# bus_registers.tcl
# Top registers that face slice 0 across the channel
# ============================================================================

# Every bus bit between the top and slice 0 starts or ends on one register of
# the top, with at most a few buffers or inverters between. Those registers
# are the request capture, the return broadcast, the control register and the
# slice reset register. They are found from slice 0's south pins, together
# with the cells between, by walking back from ret_in, ctl_in and rst_in_n to
# their drivers and forward from req_out to its loads.
proc bus_registers {slice} {
  set found {}
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(req_out|ret_in|ctl_in|rst_in_n)} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[string match req_out* $pin]} {
      set found [concat $found [trace_loads $net $slice]]
    } else {
      set found [concat $found [trace_driver $net]]
    }
  }
  return [lsort -unique $found]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc trace_driver {net} {
  set cells {}
  for {set step 0} {$step < 4} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    lappend cells $driver
    if {[is_register $driver]} {
      return $cells
    }
    if {![is_repeater $driver]} {
      return {}
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc trace_loads {net slice} {
  set cells {}
  set nets  [list $net]
  for {set step 0} {$step < 4 && [llength $nets] > 0} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $slice || ![$iterm isInputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          lappend cells $inst
        } elseif {[is_repeater $inst]} {
          lappend cells $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}
