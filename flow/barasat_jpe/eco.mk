# ECO settings of the top: nothing above it reads its ports, so nothing is held.
ECO_HOLD_PORTS=0 ECO_SETUP=1 ECO_HOLD_MARGIN=5
