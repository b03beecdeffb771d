# ECO settings of the slice: its views fix every port path, so the port cones are held,
# and setup is repaired as well as hold (routed, run 29 missed setup by 9.2 ps at SS).
# Clock leaves with a sink over 55 ps at SS are split, which keeps them under the 60 ps
# limit at TT (run 60: 166.2 ps at SS for 163.7 at TT on the worst leaf).
ECO_HOLD_PORTS=1 ECO_SETUP=1 ECO_HOLD_MARGIN=7 ECO_CLOCK_SLEW=55
