VERSION 5.8 ;
DESIGN rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 3 ;
    - long_m3 ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M3 ( 3000 1000 ) ( * 41000 ) ;
    - long_m5 ( driver2 Y ) ( load2 A ) + USE SIGNAL
      + ROUTED M4 ( 5000 5000 ) ( 25000 * )
      NEW M5 ( 25000 5000 ) ( * 35000 ) RECT ( -9 -9 9 9 ) ;
    - \short\[0\] ( driver3 Y ) ( load3 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 9000 ) ( 6000 * ) ;
END NETS
END DESIGN
