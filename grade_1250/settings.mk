# POST-ROUTE ECO
# The sign-off times a port path from the clock arrival of one reference register, and the
# flow's constraints from the mean arrival of the port's tree. On the grade's first routed
# layout the flow read a worst hold of +5.4 ps at FF, and the sign-off -1.4 ps on a scan_in
# path of the DMA tree, so the ECO stage repairs hold to 10 ps instead of the release's 5.
GRADE_ECO_HOLD_MARGIN := 10
