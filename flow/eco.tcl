source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# the routed layout on the sign-off's extraction, one file a corner
read_spef -corner slow $::env(ECO_PARASITICS)/slow.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# The hand-off models count an output's budget from the earliest clock sink, the SRAM clocks that lead
# the tree, not from the mean, so repair holds the outputs to that stricter budget at the slow corner.
set mean [mean_clock_arrival core_clk slow]
set earliest $mean
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne "" && $arrival < $earliest} {
        set earliest $arrival
    }
}
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max [expr {3.6 + $mean - $earliest}] [all_outputs]
puts [format "eco: outputs held from the earliest clock sink, %.3f ns before the mean" [expr {$mean - $earliest}]]

proc worst_slack {kind} {
    get_property [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0] slack
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: setup %.3f ns, hold %.3f ns before repair (aims %.3f and %.3f)" $setup $hold $setup_margin $hold_margin]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts "eco: nothing to repair"
    write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# repair on the extracted wires, then the touched nets routed again
remove_fillers
global_route -start_incremental
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
if {[worst_slack min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
puts [format "eco: setup %.3f ns, hold %.3f ns after repair, on estimates for the touched nets" \
    [worst_slack max] [worst_slack min]]
write_db $::env(RESULTS_DIR)/5_route.odb
