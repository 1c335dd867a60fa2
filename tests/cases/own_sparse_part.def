VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icm_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3917280 438480 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 8161 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 430920 N DO 8161 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - first sg13g2_inv_1 + PLACED ( 480 3780 ) N ;
    - second sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
END COMPONENTS
END DESIGN
