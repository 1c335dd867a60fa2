# the routed top's arrivals and required times at each partition's pins, counted from that partition's mean register clock arrival
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# The partition's views carry no port driver, so its own reference is taken without one too.
if {[$block getName] eq "icm_part"} {
  set timing_view 1
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set out [open $::env(HANDOFF_OUT) w]
set period [get_property [get_clocks clk] period]
set setup_uncertainty 0.2
set hold_uncertainty 0.05

# A level's own registers set its reference. The partition's, seen from the top, are its clock pin's arrival and its own insertion delay.
if {[$block getName] eq "icm_part"} {
  puts $out "insertion $corner [format %.4f [mean_clock_arrival clk]]"
  close $out
  exit
}
set insertion $::env(HANDOFF_PART_INSERTION)

proc worst {values side} {
  set values [lmap value $values { expr {$value eq "" || abs($value) > 1e20 ? [continue] : $value} }]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$side {*}$values
}

# Inputs give the latest and earliest arrival. Outputs give the output delay that the top's paths beyond the pin amount to.
foreach inst [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "icm_part" ? $inst : [continue]} }]] {
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set reference [expr {[worst [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]] max] + $insertion}]
  puts $out "reference $name $corner [format %.4f $reference]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set port [[$iterm getMTerm] getName]
    if {$port eq "clk"} continue
    set pin [get_pins "$name/$port"]
    if {[$iterm isInputSignal]} {
      set late [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
      set early [worst [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
      set late [expr {$late eq "" ? "-" : [format %.4f [expr {$late - $reference}]]}]
      set early [expr {$early eq "" ? "-" : [format %.4f [expr {$early - $reference}]]}]
      puts $out "pin $name $port input $late $early"
    } else {
      set required [worst [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]] min]
      set held [worst [list [get_property $pin required_min_rise] [get_property $pin required_min_fall]] max]
      set late [expr {$required eq "" ? "-" : [format %.4f [expr {$period + $reference - $setup_uncertainty - $required}]]}]
      set early [expr {$held eq "" ? "-" : [format %.4f [expr {$reference + $hold_uncertainty - $held}]]}]
      puts $out "pin $name $port output $late $early"
    }
  }
}
close $out
