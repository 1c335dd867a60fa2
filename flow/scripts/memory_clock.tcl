# clock arrival at a pin, midway between early and late, or empty where the report gives none
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# one delay cell ahead of an SRAM branch's buffer, on the buffer's place
proc delay_ahead {buffer size name} {
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd${size}_1] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm X] connect $net
  [$buffer findITerm A] connect $net
  $delay setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
  $delay setPlacementStatus PLACED
  return $delay
}
