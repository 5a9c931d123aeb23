# After the clock tree
set block [ord::get_db_block]

# clock gates onto the register tree
# Each gate goes to the nearest leaf buffer that drives flops.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves [list $inst $net]
    }
}
if {![llength $leaves]} {
    error "bank_cts_post: no register leaves in the tree"
}

foreach name $::bank_clock_gates {
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $leaf 1]]
        }
    }
    [$gate findITerm CLK] connect [lindex $best 1]
}
puts "bank_cts_post: [llength $::bank_clock_gates] clock gates on [llength $leaves] register leaves"

# timing repair with the SDC read again
source $::env(BANK_ROOT)/flow/scripts/cts_repair.tcl
