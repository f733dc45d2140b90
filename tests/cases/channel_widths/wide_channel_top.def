# ============================================================================
# wide_channel_top.def : partitions placed 12 um apart
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 740000 240000 ) ;
COMPONENTS 8 ;
    - u_chan0 ssu_channel + FIXED ( 5040 4050 ) N ;
    - u_chan1 ssu_channel + FIXED ( 96960 4050 ) N ;
    - u_chan2 ssu_channel + FIXED ( 188880 4050 ) N ;
    - u_chan3 ssu_channel + FIXED ( 280800 4050 ) N ;
    - u_chan4 ssu_channel + FIXED ( 372720 4050 ) N ;
    - u_chan5 ssu_channel + FIXED ( 464640 4050 ) N ;
    - u_chan6 ssu_channel + FIXED ( 556560 4050 ) N ;
    - u_chan7 ssu_channel + FIXED ( 648480 4050 ) N ;
END COMPONENTS
END DESIGN
