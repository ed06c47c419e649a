# POST-ROUTE ECO
# The derivative's ECO stage repairs hold to the margin that the 1.25 GHz grade needed
# between the flow's reading of port paths and the sign-off's.
DERIV_ECO_HOLD_MARGIN := 10
