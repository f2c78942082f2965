VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 392000 196000 ) ;

ROW row_first asap7sc7p5t 2000 2000 N DO 7185 BY 1 STEP 54 0 ;
ROW row_last asap7sc7p5t 2000 193730 FS DO 7185 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_slice0 rmap_slice + FIXED ( 57000 12000 ) N ;
- u_slice1 rmap_slice + FIXED ( 206000 12000 ) N ;
- u_slice2 rmap_slice + FIXED ( 57000 110000 ) N ;
- u_slice3 rmap_slice + FIXED ( 206000 110000 ) N ;
END COMPONENTS

PINS 3 ;
- pcie_req_valid + NET pcie_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 391988 98000 ) N ;
- own_ins_valid + NET own_ins_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 391988 100000 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -12 -12 ) ( 12 12 )
  + PLACED ( 196000 12 ) N ;
END PINS

END DESIGN
