# The bank's port budgets as OpenSTA reads them, one mode a session

if {[catch {
    foreach library $::env(BUDGET_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(BUDGET_BANK_NETLIST)
    link_design gsu_bank

    # Before the tree at_mean_arrival gives the clock alone, and the budgets
    # are the same numbers.
    set ::env(SIGNOFF_MODE) $::env(BUDGET_MODE)
    source $::env(BUDGET_SDC)
    write_sdc -digits 3 $::env(BUDGET_OUT)
} message]} {
    puts "BUDGET-ERROR: $message"
    puts $::errorInfo
    exit 2
}
exit 0
