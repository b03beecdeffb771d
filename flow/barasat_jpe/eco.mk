# ECO settings of the top: nothing above it reads its ports, so nothing is held. Its
# clock pins stay under the slew limit (run 61: 40.1 ps at TT), so its tree is left as
# built, and the slice's obstructions are taken from its current abstract. Its route
# runs alone on the machine, on 12 threads.
ECO_HOLD_PORTS=0 ECO_SETUP=1 ECO_HOLD_MARGIN=5 ECO_CLOCK_SLEW=0 ECO_BLOCKS=pack_slice ECO_ROUTE_THREADS=12
