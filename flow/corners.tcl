set design $::env(FLOW_DESIGN)
set build build/$design
source flow/$design/settings.tcl
source flow/kit.tcl
file mkdir $build/reports
set_thread_count 8

# VIEWS
# Repair sees the slow and the fast corner at once, so that hold buffers never cost setup
# at SS. Reports still time one corner a session through flow/load.tcl.
set corners {SS FF}
define_corners {*}$corners
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [concat [kit_libs $cell_flavours $corner] $macro_libs [string map [list @ $corner] $block_libs]] {
    read_liberty -corner $corner $lib
  }
}

proc prepare_design {} {
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
}

proc open_checkpoint {odb} {
  read_db $odb
  prepare_design
}

# As in flow/load.tcl, a name in the SDC that matches nothing stops the stage.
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
