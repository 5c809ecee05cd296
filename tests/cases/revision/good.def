VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN revision ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1080 ) ;
COMPONENTS 24 ;
    - u_revision.bit0_high TIEHIx1_ASAP7_75t_R + FIXED ( 540 270 ) FS ;
    - u_revision.bit0_low TIELOx1_ASAP7_75t_R + FIXED ( 702 270 ) FS ;
    - u_revision.bit1_high TIEHIx1_ASAP7_75t_R + FIXED ( 864 270 ) FS ;
    - u_revision.bit1_low TIELOx1_ASAP7_75t_R + FIXED ( 1026 270 ) FS ;
    - u_revision.bit2_high TIEHIx1_ASAP7_75t_R + FIXED ( 1188 270 ) FS ;
    - u_revision.bit2_low TIELOx1_ASAP7_75t_R + FIXED ( 1350 270 ) FS ;
    - u_revision.bit3_high TIEHIx1_ASAP7_75t_R + FIXED ( 1512 270 ) FS ;
    - u_revision.bit3_low TIELOx1_ASAP7_75t_R + FIXED ( 1674 270 ) FS ;
    - u_revision.bit4_high TIEHIx1_ASAP7_75t_R + FIXED ( 1836 270 ) FS ;
    - u_revision.bit4_low TIELOx1_ASAP7_75t_R + FIXED ( 1998 270 ) FS ;
    - u_revision.bit5_high TIEHIx1_ASAP7_75t_R + FIXED ( 2160 270 ) FS ;
    - u_revision.bit5_low TIELOx1_ASAP7_75t_R + FIXED ( 2322 270 ) FS ;
    - u_revision.bit6_high TIEHIx1_ASAP7_75t_R + FIXED ( 2484 270 ) FS ;
    - u_revision.bit6_low TIELOx1_ASAP7_75t_R + FIXED ( 2646 270 ) FS ;
    - u_revision.bit7_high TIEHIx1_ASAP7_75t_R + FIXED ( 2808 270 ) FS ;
    - u_revision.bit7_low TIELOx1_ASAP7_75t_R + FIXED ( 2970 270 ) FS ;
    - read0 AND2x2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - read1 AND2x2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - read2 AND2x2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - read3 AND2x2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - read4 AND2x2_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - read5 AND2x2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - read6 AND2x2_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - read7 AND2x2_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
END COMPONENTS
PINS 1 ;
    - select + NET select + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - select ( PIN select ) ( read0 A ) ( read1 A ) ( read2 A ) ( read3 A ) ( read4 A ) ( read5 A ) ( read6 A ) ( read7 A ) + USE SIGNAL ;
    - revision0 ( u_revision.bit0_high H ) ( read0 B ) + USE SIGNAL ;
    - revision1 ( u_revision.bit1_low L ) ( read1 B ) + USE SIGNAL ;
    - revision2 ( u_revision.bit2_low L ) ( read2 B ) + USE SIGNAL ;
    - revision3 ( u_revision.bit3_low L ) ( read3 B ) + USE SIGNAL ;
    - revision4 ( u_revision.bit4_low L ) ( read4 B ) + USE SIGNAL ;
    - revision5 ( u_revision.bit5_low L ) ( read5 B ) + USE SIGNAL ;
    - revision6 ( u_revision.bit6_low L ) ( read6 B ) + USE SIGNAL ;
    - revision7 ( u_revision.bit7_low L ) ( read7 B ) + USE SIGNAL ;
    - open0 ( u_revision.bit0_low L ) + USE SIGNAL ;
    - open1 ( u_revision.bit1_high H ) + USE SIGNAL ;
    - open2 ( u_revision.bit2_high H ) + USE SIGNAL ;
    - open3 ( u_revision.bit3_high H ) + USE SIGNAL ;
    - open4 ( u_revision.bit4_high H ) + USE SIGNAL ;
    - open5 ( u_revision.bit5_high H ) + USE SIGNAL ;
    - open6 ( u_revision.bit6_high H ) + USE SIGNAL ;
    - open7 ( u_revision.bit7_high H ) + USE SIGNAL ;
END NETS
END DESIGN
