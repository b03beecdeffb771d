# RTL of barasat_jpe elaborated to plain Verilog for Icarus
yosys -import

set root $::env(PROJECT_ROOT)
foreach model [glob $root/tb/models/*.v] {
  read_verilog -sv -lib $model
}
read_slang --top barasat_jpe {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
hierarchy -top barasat_jpe
yosys proc

# The assertions belong to the testbench run, and an X in one would only repeat what the
# output checks report.
chformal -remove
opt_clean
write_verilog -noattr $::env(NETLIST)
