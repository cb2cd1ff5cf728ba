set design $::env(FLOW_DESIGN)
set build build/$design
source flow/$design/settings.tcl
source flow/kit.tcl
file mkdir $build/reports
set_thread_count 8

# VIEWS
# The flow times one corner a session, the slow one unless a stage asks for another.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat [kit_libs $cell_flavours $corner] $macro_libs [string map [list @ $corner] $block_libs]] {
  read_liberty $lib
}

# Every stage reads a checkpoint or a netlist and then sets these.
proc prepare_design {} {
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
}

proc open_checkpoint {odb} {
  read_db $odb
  prepare_design
}

# A name in the SDC that matches nothing fails the stage, since the limit that it was
# meant to set would silently not apply.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp -line {^.*(not found|not allowed|matches nothing|no valid|ignored).*$} $output line]} {
    error "$sdc: $line"
  }
}

# An endpoint without a constraint, a port without a delay, a register without a clock
# or a combinational loop stops the flow. check_setup also lists the asynchronous inputs
# and the synchronizer stages behind them, which a set_max_delay bounds instead, so each
# item it lists passes only where such a bound times it.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  set listed {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $name
    }
  }
  if {[llength $listed] > 50} {
    error "check_setup lists [llength $listed] open items, such as [lrange $listed 0 4]"
  }
  set open {}
  foreach name $listed {
    set way [expr {[llength [get_ports -quiet $name]] ? "-from [list [get_ports $name]]" : "-to [list [get_pins $name]]"}]
    utl::redirectStringBegin
    report_checks {*}$way -path_delay max -format end
    set bound [utl::redirectStringEnd]
    if {![string match *max_delay* $bound]} {
      lappend open $name
    }
  }
  if {[llength $open] || [regexp {loop|no clock} $report]} {
    error "check_setup found timing that the SDC leaves open: [lrange $open 0 9]"
  }
}
