VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - group_gate ICGx2_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - free_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 4320 ) FS ;
    - gated_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 4320 ) FS ;
END COMPONENTS
END DESIGN
