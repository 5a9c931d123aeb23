# Clock plan: every clk register of the top and of the banks at one latency
# The tree builder hangs the west spine's stations from a branch in the
# elbow over 110 to 150 um of bare wire, so they are clocked about 90 ps
# after the launch registers that feed them, and it brings the south arm's
# bank pins 70 ps before the top's registers. Here the late parts of the
# arms get a buffered branch of their own from an earlier point of the
# tree, and each bank's clk pin gets delay buffers until its registers'
# mean arrival (pin arrival plus the insertion delay of its view) meets the
# top's.
source /opt/signoff/sdc.tcl
global plan_clock plan_corner plan_tree_buffer plan_pad_buffer plan_banks plan_spacing plan_tolerance insertion
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# The long clock wires of the top, to the bank pins and along the spines,
# are routed on M6 and M7. On run 5's tree an estimate on M7 put the bank
# pins within 40 ps of their routed arrival, one on M5 up to 110 ps late,
# so the plan and the repair after it estimate clock wires on M7.
set_wire_rc -clock -layer $::env(TOP_CLOCK_PLAN_LAYER)

set ::plan_clock clk
set ::plan_corner slow
set ::plan_tolerance 12.0
set ::plan_spacing 60.0
set ::plan_tree_buffer [lindex [get_lib_cells $::env(TOP_CLOCK_TREE_BUFFER)] 0]
set ::plan_pad_buffer [get_name [lindex [get_lib_cells $::env(TOP_CLOCK_PAD_BUFFER)] 0]]
set ::plan_banks [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match gsu_bank* [[$inst getMaster] getName]]} continue
    set inst
}]

# insertion delay of the bank views at the plan's corner
set view [open $::env(TOP_BANK_VIEWS)/gsu_bank_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> ::insertion]} {
    error "clock_plan.tcl: no insertion delay in the slow bank view"
}

proc ::plan_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# latency of every clk register, and of every bank's registers
proc ::plan_latencies {} {
    global plan_clock plan_corner plan_banks insertion
    estimate_parasitics -placement
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $plan_clock]} {
        error "clock_plan.tcl: no register on $plan_clock"
    }
    set found {}
    dict for {pin corners} [dict get $all $plan_clock] {
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [plan_ps [dict get $corners $plan_corner]]
    }
    foreach bank $plan_banks {
        set pin [sta::find_pin [$bank getName]/clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival $plan_clock $plan_corner]} {
            error "clock_plan.tcl: no clock at [$bank getName]/clk"
        }
        dict set found [$bank getName] [expr {[plan_ps [dict get $arrival $plan_clock $plan_corner]] + $insertion}]
    }
    return $found
}

proc ::plan_mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the net and instance behind an instance's clock input
proc ::plan_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "clock_plan.tcl: [$inst getName] has no input"
}

proc ::plan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_plan.tcl: [$inst getName] has no output"
}

proc ::plan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ::plan_center {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# buffers for a branch from the tap, one every spacing along the way
proc ::plan_count {tap insts} {
    global plan_spacing
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$tap getLocation] x0 y0
    lassign [plan_center $insts] x1 y1
    return [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) / $plan_spacing)))}]
}

proc ::plan_new_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [get_name $cell]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input
        } else {
            $iterm connect $net
        }
    }
    return [list $inst $net]
}

# A branch of count buffers from the tap's output to the leaves, laid along
# the way in x first, then in y.
proc ::plan_build_branch {tag tap leaves count} {
    global plan_tree_buffer
    set block [ord::get_db_block]
    set tap_net [[plan_output $tap] getNet]
    lassign [$tap getLocation] x0 y0
    lassign [plan_center $leaves] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set net $tap_net
    set made {}
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1.0)}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
        }
        lassign [plan_new_buffer clock_plan_${tag}_$index $plan_tree_buffer [expr {round($x)}] [expr {round($y)}] $net] inst net
        lappend made $inst
    }
    set old {}
    foreach leaf $leaves {
        set iterm [plan_input $leaf]
        lappend old [list $iterm [$iterm getNet]]
        $iterm disconnect
        $iterm connect $net
    }
    return [list $made $old]
}

proc ::plan_remove_branch {branch} {
    lassign $branch made old
    foreach pair $old {
        lassign $pair iterm net
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst [lreverse $made] {
        set net [[plan_output $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# buffers left with no load after the leaves moved
proc ::plan_prune {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[plan_output $inst] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

proc ::plan_report {title latencies} {
    global plan_banks
    set groups {}
    dict for {name latency} $latencies {
        set group [lindex [split $name /] 0]
        regsub {_[0-9]+$} $group {} group
        dict lappend groups $group $latency
    }
    puts "clock_plan.tcl: $title"
    dict for {group values} $groups {
        puts [format "  %-24s %5d  %7.1f %7.1f %7.1f" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [plan_mean $values] [tcl::mathfunc::max {*}$values]]
    }
}

# the target: the mean over the top's registers
proc ::plan_target {latencies} {
    global plan_banks
    set bank_names [lmap bank $plan_banks { $bank getName }]
    set values {}
    dict for {name latency} $latencies {
        if {$name ni $bank_names} {
            lappend values $latency
        }
    }
    return [plan_mean $values]
}

set latencies [plan_latencies]
plan_report "latency at $plan_corner before the plan (ps)" $latencies

# delay buffers right before a pin while the registers behind it, named by
# keys of the latencies, stay early by more than half a buffer's delay
proc ::plan_pad {label pin iterm keys} {
    global plan_tolerance plan_pad_buffer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bbox [$iterm getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    set latencies [plan_latencies]
    set latency [plan_mean [lmap key $keys { dict get $latencies $key }]]
    set target [plan_target $latencies]
    set step 0.0
    for {set count 0} {$count < 12} {incr count} {
        if {$target - $latency <= max($plan_tolerance, $step / 2.0)} break
        insert_buffer -buffer_cell $plan_pad_buffer -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name clock_plan_${label}_$count
        set latencies [plan_latencies]
        set before $latency
        set latency [plan_mean [lmap key $keys { dict get $latencies $key }]]
        set target [plan_target $latencies]
        set step [expr {$latency - $before}]
    }
    return [list $count $latency $target]
}

# late arms
# The tree's parts in the arms hang from the elbow. Each part's root is the
# first clock buffer outside the elbow on the way up from a register, and a
# root counts as late when the arm's registers under it arrive later than
# the target by more than the tolerance. Late roots within a spacing of
# each other share one branch.
proc ::plan_distance {a b} {
    lassign [$a getLocation] xa ya
    lassign [$b getLocation] xb yb
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($dbu)}]
}

proc ::plan_outside {inst} {
    global elbow_east elbow_north
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [expr {$x > $elbow_east * $dbu || $y > $elbow_north * $dbu}]
}

proc ::plan_clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return [plan_driver $net]
        }
    }
    return NULL
}

source $::env(TOP_PLAN)/plan.tcl
lassign [dict get $top_plan elbow] - - ::elbow_east ::elbow_north
global elbow_east elbow_north
set target [plan_target $latencies]
set bank_names [lmap bank $plan_banks { $bank getName }]
set roots {}
dict for {name latency} $latencies {
    if {$name in $bank_names} continue
    set inst [$block findInst $name]
    if {![plan_outside $inst]} continue
    set root [plan_clock_driver $inst]
    if {$root eq "NULL" || ![string match BUF* [[$root getMaster] getName]] || ![plan_outside $root]} continue
    while 1 {
        set up [plan_driver [[plan_input $root] getNet]]
        if {$up eq "NULL" || ![string match BUF* [[$up getMaster] getName]] || ![plan_outside $up]} break
        set root $up
    }
    dict lappend roots [$root getName] $name
}
set late {}
set root_registers {}
dict for {root registers} $roots {
    set inst [$block findInst $root]
    set mean [plan_mean [lmap register $registers { dict get $latencies $register }]]
    lassign [$inst getLocation] x y
    puts [format "clock_plan.tcl: arm root %s at (%.1f, %.1f), %d registers at %.1f ps" $root \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $registers] $mean]
    if {$mean > $target + $plan_tolerance} {
        lappend late $inst
        dict set root_registers $root $registers
    }
}
set clusters {}
while {[llength $late]} {
    set seed [lindex $late 0]
    set cluster {}
    set rest {}
    foreach inst $late {
        if {[plan_distance $inst $seed] <= $plan_spacing} {
            lappend cluster $inst
        } else {
            lappend rest $inst
        }
    }
    lappend clusters $cluster
    set late $rest
}
puts [format "clock_plan.tcl: target %.1f ps, %d groups of late roots" $target [llength $clusters]]

set index 0
foreach cluster $clusters {
    incr index
    set registers {}
    foreach inst $cluster {
        lappend registers {*}[dict get $root_registers [$inst getName]]
    }

    # The tap starts at the first root's driver and walks up the tree
    # while the branch still arrives late.
    set tap [plan_driver [[plan_input [lindex $cluster 0]] getNet]]
    set count [plan_count $tap $cluster]
    set done 0
    for {set round 0} {$round < 24 && !$done} {incr round} {
        set branch [plan_build_branch far$index $tap $cluster $count]
        set latencies [plan_latencies]
        set mean [plan_mean [lmap register $registers { dict get $latencies $register }]]
        set target [plan_target $latencies]
        puts [format "clock_plan.tcl: group %d of %d roots, tap %s, %d buffers: registers at %.1f ps, target %.1f ps" \
            $index [llength $cluster] [$tap getName] $count $mean $target]
        if {$mean > $target + $plan_tolerance} {
            plan_remove_branch $branch
            set up [plan_driver [[plan_input $tap] getNet]]
            if {$up eq "NULL"} {
                error "clock_plan.tcl: group $index stays late up to the clock's root"
            }
            set tap $up
            set count [plan_count $tap $cluster]
        } elseif {$mean < $target - $plan_tolerance} {
            plan_remove_branch $branch
            incr count
        } else {
            set done 1
        }
    }
    if {!$done} {
        error "clock_plan.tcl: no branch brought group $index within $plan_tolerance ps"
    }

    # One branch end serves roots that arrived late by different amounts,
    # so the roots it leaves early get delay buffers of their own.
    foreach inst $cluster {
        set root [$inst getName]
        set input [plan_input $inst]
        lassign [plan_pad $root $root/[[$input getMTerm] getName] $input [dict get $root_registers $root]] \
            count latency target
        puts [format "clock_plan.tcl: root %s %d buffers, registers at %.1f ps, target %.1f ps" \
            $root $count $latency $target]
    }
}
puts "clock_plan.tcl: [plan_prune] clock buffers left without a load were removed"

# bank clk pins
# Each pin gets buffers right before it while its registers stay earlier
# than the target by more than half a buffer's delay (TOP_CLOCK_PAD_BANKS).
foreach bank [expr {$::env(TOP_CLOCK_PAD_BANKS) ? $plan_banks : {}}] {
    set name [$bank getName]
    lassign [plan_pad $name $name/clk [$bank findITerm clk] [list $name]] count latency target
    puts [format "clock_plan.tcl: %s %d buffers, registers at %.1f ps, target %.1f ps" $name $count $latency $target]
}

set latencies [plan_latencies]
plan_report "latency at $plan_corner after the plan (ps)" $latencies
