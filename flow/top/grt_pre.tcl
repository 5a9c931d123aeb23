# Before global routing
source $::env(TOP_ROOT)/flow/top/dpl_reach.tcl
