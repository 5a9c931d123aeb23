# After global placement: scan chains, then the Vt swap
source $::env(TOP_ROOT)/flow/top/scan_chains.tcl
source $::env(TOP_ROOT)/flow/top/vt_swap.tcl
