VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN twa_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_wsram_0.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_wsram_1.u_macro fakeram_256x128 + FIXED ( 40000 1080 ) N ;
    - write_valid DFFHQNx2_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 30000 0 ) N ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + FIXED ( 59952 45000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( write_valid CLK ) ;
    - wr_valid ( PIN wr_valid ) ( write_valid D ) ;
END NETS
END DESIGN
