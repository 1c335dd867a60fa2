read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] kit_vias.tcl]
set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)

extract_parasitics -ext_model_file $::env(HANDOFF_RCX)
write_spef $out/${top}_typ.spef

# Each other corner is the nominal extraction with its capacitance unit scaled, so every value scales alike.
foreach {corner scale} $::env(HANDOFF_RC_SCALES) {
  set nominal [open $out/${top}_typ.spef]
  set scaled [open $out/${top}_${corner}.spef w]
  set found 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $scaled "*C_UNIT [format %.4g [expr {$value * $scale}]] $unit"
      set found 1
      break
    }
    puts $scaled $line
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
  if {!$found} {
    utl::error FLW 960 "no capacitance unit in the header of ${top}_typ.spef"
  }
  puts "parasitics of $top at $corner: capacitance scaled by $scale"
}
