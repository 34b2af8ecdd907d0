VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 0 ) ( 48 96 )
        + PLACED ( 20000 0 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 0 ) ( 48 96 )
        + PLACED ( 20000 40000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL
      + ROUTED M4 ( 20000 0 ) ( * 1269 )
      NEW M3 ( 4689 1269 ) ( 20000 * )
      NEW M2 ( 4689 1269 ) VIA23 ;
    - n1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
    - n2 ( u_nand Y ) ( PIN y ) + USE SIGNAL
      + ROUTED M2 ( 9009 1305 ) ( * 40000 ) ;
    - low ( u_tie L ) ( u_nand B ) + USE SIGNAL ;
    - spare ( u_nand B ) + USE SIGNAL ;
END NETS
END DESIGN
