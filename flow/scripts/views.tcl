# Bank abstract and timing view, one corner a session
set corner $::env(VIEW_CORNER)
set bank_db $::env(VIEW_DB)
set views $::env(TOP_BANK_VIEWS)

read_db $bank_db
set block [ord::get_db_block]

# supply pins
# The bank's supply pins are its M6 straps. Where its database has no pin on
# M6 (the pin placer can drop a supply pin on an edge instead), we promote
# the M6 straps here, in this session only, so that the top grid reaches the
# bank. The bank's own database is left as it is.
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer M6]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        error "bank_views.tcl: the bank has no $net_name port"
    }
    set on_layer 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer} {
                incr on_layer
            }
        }
    }
    if {$on_layer > 0} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set promoted 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_layer} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr promoted
        }
    }
    if {$promoted == 0} {
        error "bank_views.tcl: $net_name has no M6 strap to make a pin of"
    }
    puts "bank views: $net_name had no M6 pin, $promoted M6 straps promoted"
}

# With both corners loaded, the fast view takes the slow clock to output,
# so each session reads its own corner only.
set corner_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) $::env(TOP_BANK_MACRO_LIB)] {
    read_liberty $lib
}

# The view SDC has no set_driving_cell: write_timing_model would add the
# clock port's driver to every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage 1
regexp {^([0-9])_} [file tail $bank_db] -> stage
if {$stage >= 3} {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name gsu_bank_$corner -cell_name gsu_bank $views/gsu_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/gsu_bank.lef
}
puts "bank views: $corner from [file tail $bank_db], stage $stage"
