VERSION 5.8 ;
DESIGN unread ;
UNITS DISTANCE MICRONS 4000 ;
NETS 3 ;
    - n1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 9009 1305 ) ( * 4000 ) ;
    - n2 ( u_nand Y ) ( PIN y ) + USE SIGNAL
      + ROUTED M2 ( 9009 1305 ) ( * 40000 ) ;
END NETS
END DESIGN
