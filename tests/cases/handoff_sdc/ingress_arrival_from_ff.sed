# ============================================================================
# ingress_arrival_from_ff.sed : SS ingress input delay taken from FF
# ============================================================================

# The -max delay of the ingress inputs gets the FF value at SS as well, as
# if one corner's arrivals had been copied into another.
/-max .*\$ingress_inputs$/s/{SS *[-0-9.]* TT *\([-0-9.]*\) FF *\([-0-9.]*\)}/{SS \2 TT \1 FF \2}/
