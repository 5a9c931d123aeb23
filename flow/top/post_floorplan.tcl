# After the floorplan: notch, gradient pins, then scan flops
source $::env(TOP_ROOT)/flow/top/floorplan.tcl
source $::env(TOP_ROOT)/flow/scripts/bank_scan.tcl
