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

# Each gate drives one register file's clock pin, 25 fF at 2 to 3 um. An
# ICGx1 gave it up to 0.528 ns of slew at SS, against the limit of 0.32,
# and ICG cells are on the don't-use list, where repair leaves them; the
# gate becomes an ICGx4 (four times the drive) here.
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
if {$strong eq "NULL"} {
    error "bank_cts_post: no ICGx4_ASAP7_75t_R"
}
foreach name $::bank_clock_gates {
    set gate [$block findInst $name]
    if {![$gate swapMaster $strong]} {
        error "bank_cts_post: $name could not become [$strong getName]"
    }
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
