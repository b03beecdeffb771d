# Scan flop swap on the synthesized database
# scan_replace fails on ASAP7, so every DFFHQN is swapped for an SDFH here by hand. The
# instance keeps its name and its CLK, D and QN nets. SE goes to scan_en, and SI stays
# open until the chains are stitched after global placement. This runs without the SDC
# loaded: the timer would drop exceptions on the replaced instances, while the written
# SDC finds the scan flops by the same names.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match ASYNC_DFF* $master]} {
    continue
  }
  if {![string match DFFHQNx*_ASAP7_75t_* $master]} {
    lappend kept "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Flops with an asynchronous reset (the reset synchronizers) have no scan twin.
utl::info FLW 901 "Swapped $swapped flops for SDFHx1_ASAP7_75t_R; [llength $kept] kept."
foreach line $kept {
  utl::info FLW 902 "Not swapped: $line"
}

write_db $::env(RESULTS_DIR)/1_synth.odb
