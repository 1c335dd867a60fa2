# the top's arrivals and required times at the partition pins, the ground for the partition's port budgets
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(REPORT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
set ::clock_tree_built $::env(REPORT_TREE_BUILT)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set setup_uncertainty 0.2
set hold_uncertainty 0.05
set block [ord::get_db_block]

proc worst {values side} {
  set values [lmap value $values { expr {$value eq "" || abs($value) > 1e20 ? [continue] : $value} }]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$side {*}$values
}

# Input budgets are the latest and earliest arrivals at the pins; output budgets are what the top's paths beyond the pins take.
set late [dict create]
set early [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icm_part"} continue
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set port [[$iterm getMTerm] getName]
    if {$port eq "clk"} continue
    set bus [regsub {\[[0-9]+\]$} $port ""]
    set kind [string tolower [[$iterm getMTerm] getIoType]]
    set pin [get_pins "$name/$port"]
    if {$kind eq "input"} {
      set max [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
      set min [worst [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
    } else {
      set required [worst [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]] min]
      set max [expr {$required eq "" ? "" : $period - $setup_uncertainty - $required}]
      set held [worst [list [get_property $pin required_min_rise] [get_property $pin required_min_fall]] max]
      set min [expr {$held eq "" ? "" : $held - $hold_uncertainty}]
    }
    if {$max ne ""} {
      dict lappend late "$bus $kind" [list $max $name]
    }
    if {$min ne ""} {
      dict lappend early "$bus $kind" [list $min $name]
    }
  }
}

# one line a bus: the latest over the four positions, and the earliest
set report [open $::env(REPORT_OUT)/budgets.rpt w]
puts $report [format "%-16s %-7s %9s %-8s %9s %-8s" port kind max_ns from min_ns from]
foreach key [lsort [lsort -unique [concat [dict keys $late] [dict keys $early]]]] {
  lassign $key bus kind
  set high [expr {[dict exists $late $key] ? [lindex [lsort -real -decreasing -index 0 [dict get $late $key]] 0] : {- -}}]
  set low [expr {[dict exists $early $key] ? [lindex [lsort -real -index 0 [dict get $early $key]] 0] : {- -}}]
  set show [lmap value [list [lindex $high 0] [lindex $low 0]] { expr {$value eq "-" ? "-" : [format %.3f $value]} }]
  puts $report [format "%-16s %-7s %9s %-8s %9s %-8s" $bus $kind [lindex $show 0] [lindex $high 1] [lindex $show 1] [lindex $low 1]]
}
close $report
