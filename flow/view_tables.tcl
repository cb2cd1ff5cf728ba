# EARLY VIEW AND DERATED CHECKS
# write_timing_model gives each clock-to-output arc the table of the latest path, which
# hides hold at the level above, and leaves the 5% derates out of its setup and hold
# checks. The checks are written again from the block's own derated paths. Each output
# arc gets the block's latest and earliest arrivals at every load of its table, the
# earliest in a second view that a timer reads with read_liberty -min. Delays are divided
# by the derate that the level above puts on them, so that with the same 5% it sees the
# block's own derated arrivals.
set derates {late 1.05 early 0.95}
set handle [open $view]
set text [read $handle]
close $handle
set indexes [lsort -unique [regexp -all -inline {index_1\("[^"]*"\)} $text]]
if {[llength $indexes] != 1} {
  error "views: [llength $indexes] load indexes in $view, expected one"
}
regexp {"([^"]*)"} [lindex $indexes 0] -> index
set loads [split [string map {" " ""} $index] ,]

proc clock_port {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

set table [open $build/views/${design}_$corner.tables.tsv w]
puts $table "kind\tport\tclock\tside\tedge\tvalues"
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [clock_port $clock]
}

# The inputs take the slew of the level's driving cell, without its delay, which the level
# above counts from its own driver. The checks leave the clock uncertainty out, which the
# level above adds to them. A port without an input delay in function (the scan inputs
# and enable) is timed from each clock in turn.
set ::env(FLOW_VIEWS_SLEW) $build/views/${design}_$corner.spef
set report [exec openroad -no_splash -exit flow/views.tcl 2>@ stderr]
unset ::env(FLOW_VIEWS_SLEW)
set slews 0
foreach line [split $report "\n"] {
  if {[string match "INPUT SLEW *" $line]} {
    lassign [lrange $line 2 4] name rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
    incr slews
  }
}
if {$slews != [llength [all_inputs]]} {
  error "views: $slews input slews reported for [llength [all_inputs]] inputs"
}
set_clock_uncertainty 0 [all_clocks]
proc input_checks {table port launch} {
  set name [get_full_name $port]
  set found 0
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      set seen {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $end endpoint_clock]
        set related [clock_port $clock]
        if {$related in $seen || ($launch ne "" && $clock ne $launch)} {
          continue
        }
        lappend seen $related
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set slack [get_property $end slack]
        if {[$end is_path_delay]} {
          # A path under set_max_delay -ignore_clock_latency (the resets, asynchronous at
          # the pins) is bounded from the port whether the level above reads the netlist
          # or the view, so its value is the check's own margin and the path's delay: the
          # same bound then gives the view the netlist's slack.
          set path [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
          set margin [sta::time_sta_ui [$end margin]]
          set value [expr {$side eq "max" ? $margin + $path : $margin - $path}]
        } elseif {$side eq "max"} {
          set value [expr {[get_property $clock period] - $start - $slack}]
        } else {
          set value [expr {$start - $slack}]
        }
        puts $table [format "check\t%s\t%s\t%s\t%s\t%.5f" $name $related $check $edge $value]
        incr found
      }
    }
  }
  return $found
}

foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports || [input_checks $table $port ""]} {
    continue
  }
  # An input that write_timing_model gave no arc (one that reaches no pin, such as the
  # low address bits at the top) needs no value.
  set first [string first "pin(\"[get_full_name $port]\")" $text]
  set next [string first "pin(" $text [expr {$first + 4}]]
  if {$next < 0} {
    set next end
  }
  if {$first < 0 || [string first "timing()" [string range $text $first $next]] < 0} {
    continue
  }
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $port
    input_checks $table $port $clock
  }
}

# The tables need each output's arrival, which no exception to the port changes, so the
# exceptions to the outputs (function's false path for setup to the chain outputs) are
# taken off here, after the model is written.
set outputs [get_ports -filter "direction == output"]
unset_path_exceptions -to $outputs
foreach load $loads {
  set_load $load $outputs
  foreach port $outputs {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach side {max min} kind {late early} {
        foreach edge {rise fall} {
          set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1] 0]
          if {$end eq ""} {
            continue
          }
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          puts $table [format "output\t%s\t%s\t%s\t%s\t%s=%.5f" $name [clock_port $clock] $kind $edge $load \
            [expr {$arrival / [dict get $derates $kind]}]]
        }
      }
    }
  }
}
close $table
exec python3 scripts/view_tables.py $view $build/views/${design}_$corner.tables.tsv \
  --early $build/views/${design}_${corner}_early.lib >@ stdout 2>@ stderr
