VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cooma_eepp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 80000 100000 ) ( 80000 50000 ) ( 160000 50000 ) ( 160000 0 ) ;
ROW ROW_0 asap7sc7p5t 20000 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank fakeram_256x64 + FIXED ( 1104 1104 ) E ;
    - u_cell INVx1_ASAP7_75t_L + PLACED ( 120000 80000 ) N ;
    - u_near BUFx2_ASAP7_75t_L + PLACED ( 17000 20000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - det_valid + NET det_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 100000 42 ) N ;
    - dec_in_valid + NET dec_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
END PINS
END DESIGN
