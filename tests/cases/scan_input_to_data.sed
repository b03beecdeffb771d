# slice netlist with the first flop's data input on scan_in[0]
0,/\.D(\([^)]*\))/s//.D(scan_in[0])/
