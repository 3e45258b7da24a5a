# Broken floorplan for scripts/check_floorplan.py
# The top row runs into the keep-out and a cell sits there, a line-store macro faces the wrong way,
# a flop has no scan twin, the mirror output is on the west edge, clk_core is on M8 at the west
# end of the south edge, routing is blocked on M1 alone, and no scan chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 283932 219510 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 5178 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 217080 FS DO 5178 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ls0.u_ram0.u_macro fakeram_256x128 + FIXED ( 70200 133344 ) N ;
    - u_keepout_cell INVx1_ASAP7_75t_L + PLACED ( 270000 200000 ) N ;
    - u_plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 100000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - mir_valid + NET mir_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 )
      + PLACED ( 120 100000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -12 -120 ) ( 12 120 )
      + PLACED ( 10000 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 )
      + PLACED ( 20000 120 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M1 RECT ( 253932 189510 ) ( 283932 219510 ) ;
    - PLACEMENT RECT ( 253932 189510 ) ( 283932 219510 ) ;
END BLOCKAGES
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_plain_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
