# ============================================================================
# partition.lef : partition abstract, outline only
# ============================================================================
VERSION 5.8 ;
MACRO ssu_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 79.92 BY 120.15 ;
END ssu_channel
END LIBRARY
