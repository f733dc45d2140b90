# ============================================================================
# ssu_channel.def : layout of the three cells and four added
# ============================================================================
VERSION 5.8 ;
DESIGN ssu_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - state_reg SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_invert INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_valid AND2x2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
