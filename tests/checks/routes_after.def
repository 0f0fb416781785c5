VERSION 5.8 ;
DESIGN routes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - net_a ( u_1 Y ) ( u_2 A ) ( u_7 B ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 )
      NEW Metal3 ( 1000 5000 ) ( 9000 5000 ) ;
    - net_b ( u_3 Y ) ( u_4 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2480 1000 ) ( 2480 8000 ) ;
    - net_c ( u_5 Y ) ( u_6 A ) + USE SIGNAL
      + ROUTED Metal4 ( 3000 1000 ) ( 3000 9000 ) ;
END NETS
END DESIGN
