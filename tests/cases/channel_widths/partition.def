# ============================================================================
# partition.def : partition outline
# ============================================================================
VERSION 5.8 ;
DESIGN ssu_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79920 120150 ) ;
END DESIGN
