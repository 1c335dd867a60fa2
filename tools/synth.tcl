set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first so that they set the units
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*} [lindex $::env(SYNTH_LIBS) 0]
foreach lib [lrange $::env(SYNTH_LIBS) 1 end] {
  read_liberty $lib
}
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
read_lef -library {*}[lrange $::env(SYNTH_LEFS) 1 end]

# register names must survive for the scan stitch and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped into their modules, so that the floorplan can fence them by name.
set_keep_hierarchy -all -across

if {$::env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells sg13g2_slgcp_1
}

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v
write_register_record $out/$top.registers

report_results
report_cell_usage -flat > $out/$top.cells.rpt
report_checks -path_count 20 > $out/$top.timing.rpt
