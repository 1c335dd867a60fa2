read_db $::env(ROUTE_DAMAGE_DB)
set block [ord::get_db_block]

# one logic cell moved by a site onto its neighbour, away from the wires that reach its pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {_(fill|decap|tap|antenna)} [$master getName]] && [llength [$inst getITerms]] > 3} {
    break
  }
}
lassign [$inst getOrigin] x y
set site [[lindex [$block getRows] 0] getSite]
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$inst getName] ([$master getName]) by [$site getWidth] dbu"

write_db $::env(ROUTE_DAMAGE_OUT)
