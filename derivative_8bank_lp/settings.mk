# POST-ROUTE ECO
# Hold is repaired to the margin of release 1.4, for the flow's reading of port paths
# against the sign-off's.
LP_ECO_HOLD_MARGIN := 10
