# ============================================================================
# credit_owed_no_reset.sed : owed credit counter left out of reset
# ============================================================================
# file: rtl/ssu_ingress.sv
# expect: FAIL xcheck

/credit_owed *<= '0;/d
