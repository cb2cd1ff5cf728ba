yosys -import

set design $::env(FLOW_DESIGN)
set build build/$design
source flow/$design/settings.tcl
source flow/kit.tcl
file mkdir $build/reports

set synthesis_libs [kit_libs $synthesis_flavours SS]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# LIBRARIES
# Kit cells and SRAMs are black boxes to the front end.
foreach lib [concat $synthesis_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $synthesis_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $design

# RESET SYNCHRONIZERS
# Their flops must stay plain flops in the scan swap. The modules are kept whole until
# mapping is done, and their flops then take a suffix that the swap looks for.
setattr -mod -set keep_hierarchy 1 dde_reset_sync*

# GENERIC SYNTHESIS
# The stock full-adder map and the generic ABC pass give slow adders at this period, so
# arithmetic is left to the Liberty-aware ABC run below.
synth -top $design -flatten -noabc
chformal -remove
delete t:\$print
opt -purge

# FLIP-FLOPS
# Registers are named after their outputs, so that proofs and scan lists can find them.
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $synthesis_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period

# CLEANUP
foreach flop [split [tee -q -s result.string select -list dde_reset_sync*/t:DFF*] "\n"] {
  if {![regexp {^(\S+)/(\S+)$} $flop -> module cell]} {
    continue
  }
  yosys cd $module
  yosys rename $cell ${cell}_reset_sync
  yosys cd ..
}
setattr -mod -unset keep_hierarchy dde_reset_sync*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
check -assert -mapped

# REPORTS
set stat_libs {}
foreach lib [concat [kit_libs $cell_flavours SS] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
