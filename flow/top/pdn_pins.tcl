# After the power grid
source $::env(TOP_ROOT)/flow/top/supply_pins.tcl
source $::env(TOP_PLAN)/plan.tcl
source $::env(TOP_ROOT)/flow/top/pin_clear.tcl

::top_supply_pins
::top_clear_gradient_pins $top_plan 0.144
