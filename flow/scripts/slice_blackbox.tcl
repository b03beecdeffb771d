# The hardened slice stays a black box. Its instances drop the RTL's parameters, so the
# netlist names only the block's ports, as its abstract and timing views do.
set names {}
foreach {-> name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:pack_slice]] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:pack_slice
}
