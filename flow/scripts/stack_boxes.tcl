# shapes of the supply grid, shared by the scripts that take rail stacks off before routing

# the middle of a shape along x or y
proc box_middle {box axis} {
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  expr {([$box yMin] + [$box yMax]) / 2}
}

# the via of a via shape, from the technology or the block
proc box_via {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}
