# Before the clock tree
# The platform's clock wire estimate (51 ohm/um) is that of the lowest
# layers; the tree runs on M5 (19 ohm/um), so we estimate it there.
set_wire_rc -clock -layer M5

# The tree builder sees the register files behind their clock gates and
# builds the gates a macro tree of their own, apart from the flops. We take
# the gates off the clock before the tree and hang them on its register
# leaves after it (bank_cts_post.tcl).
set block [ord::get_db_block]
set ::bank_clock_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "bank_cts_pre: clock gate [$inst getName] is not on clk"
    }
    $clock_pin disconnect
    lappend ::bank_clock_gates [$inst getName]
}
puts "bank_cts_pre: [llength $::bank_clock_gates] clock gates taken off clk"
