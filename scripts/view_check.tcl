source scripts/timing_session.tcl

# PORTS
# Each port's worst path, from an input or to an output, at the late and the early side.
# An input gives the setup and hold requirement that it sees against the clock edge at
# the clock port, and an output its clock-to-output. Both count from the port's own
# constraint, so the driving cell at an input and the load at an output take part.
stage ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc worst_end {port direction side} {
  set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -sort_by_slack]
  return [lindex $ends 0]
}

proc held {port} {
  expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    result port $name clock - -
    continue
  }
  if {[held $port]} {
    result port $name held - -
    continue
  }
  set values {}
  foreach side {max min} {
    if {$direction eq "input"} {
      set end [worst_end $port from $side]
    } else {
      set end [worst_end $port to $side]
    }
    if {$end eq ""} {
      lappend values -
      continue
    }
    set slack [get_property $end slack]
    if {$direction eq "input"} {
      # The first point of the path is the port with its input delay.
      set start [get_property [lindex [get_property $end points] 0] arrival]
      if {$side eq "max"} {
        set period [get_property [get_property $end endpoint_clock] period]
        lappend values [format %.2f [expr {$period - $start - $slack}]]
      } else {
        lappend values [format %.2f [expr {$start - $slack}]]
      }
    } else {
      lappend values [format %.2f [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
  result port $name $direction {*}$values
}

result done
