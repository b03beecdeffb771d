# ECO settings of the slice: its views fix every port path, so the port cones are held,
# and setup is repaired as well as hold (routed, run 29 missed setup by 9.2 ps at SS).
ECO_HOLD_PORTS=1 ECO_SETUP=1 ECO_HOLD_MARGIN=7
