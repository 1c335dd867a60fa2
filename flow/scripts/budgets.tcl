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
set report [open $::env(REPORT_OUT)/budgets.rpt w]
puts $report [format "%-8s %-6s %-7s %10s %10s" partition side kind max_ns min_ns]
foreach inst [lsort [lmap i [$block getInsts] { expr {[[$i getMaster] getName] eq "icm_part" ? [$i getName] : [continue]} }]] {
  set odb_inst [$block findInst $inst]
  set middle [expr {([[$odb_inst getBBox] xMin] + [[$odb_inst getBBox] xMax]) / 2}]
  foreach side {west east} {
    foreach kind {input output} {
      set late {}
      set early {}
      foreach iterm [$odb_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string tolower [[$iterm getMTerm] getIoType]] ne $kind} continue
        set x [lindex [$iterm getAvgXY] 1]
        if {($side eq "west") != ($x < $middle)} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "clk"} continue
        set pin [get_pins "$inst/$name"]
        if {$kind eq "input"} {
          lappend late [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
          lappend early [worst [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
        } else {
          set required [worst [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]] min]
          if {$required ne ""} {
            lappend late [expr {$period - $setup_uncertainty - $required}]
          }
          set held [worst [list [get_property $pin required_min_rise] [get_property $pin required_min_fall]] max]
          if {$held ne ""} {
            lappend early [expr {$held - $hold_uncertainty}]
          }
        }
      }
      set max [worst $late max]
      set min [worst $early min]
      puts $report [format "%-8s %-6s %-7s %10s %10s" $inst $side $kind [expr {$max eq "" ? "-" : [format %.3f $max]}] [expr {$min eq "" ? "-" : [format %.3f $min]}]]
    }
  }
}
close $report
