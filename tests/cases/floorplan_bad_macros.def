# Bad input for check_floorplan: bank 1 overlaps bank 0 and is not fixed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmap_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176000 88000 ) ;

ROW row_first asap7sc7p5t 1080 1080 N DO 3219 BY 1 STEP 54 0 ;
ROW row_last asap7sc7p5t 1080 86650 FS DO 3219 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_index_way0_bank0 fakeram7_128x64 + FIXED ( 20000 65320 ) N ;
- u_index_way0_bank1 fakeram7_128x64 + PLACED ( 30001 65320 ) N ;
END COMPONENTS

PINS 4 ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 175988 40000 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 175988 42000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 )
  + PLACED ( 60000 12 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 )
  + PLACED ( 62000 12 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 1080 44000 ) ( 174920 * ) ;
END SPECIALNETS

END DESIGN
