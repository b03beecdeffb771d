# ORFS synthesis, registers named after the last flop clean-up
# The stock script names registers (renames -wire) and then runs opt -purge, whose
# opt_dff still finds late synchronous resets and rebuilds those flops under private
# names (ten response bits between u_csr_regs.rsp_rdata[16] and [29] became _68782_ to
# _68791_). This renames runs opt first. yosys -import keeps a command that already
# exists, so the stock script calls this one.
proc renames {args} {
  yosys opt
  yosys rename {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
