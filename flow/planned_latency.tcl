# bank clock plan as latencies on its sinks, until the tree stands
# The SRAM clock is tapped ahead of the capture gate, so it leads the flops by the gated branch's delay
# more than the capture registers do, about 1.1 ns in all (0.97 to 1.20 ns on the routed banks of
# release 1.3).
set ::planned_sram_lead 1.1

proc planned_clock_pins {} {
    set srams [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name == A_CLK"]
    set captures [get_pins -of_objects [get_cells *u_bank_*.stage4_word*] -filter "name == CLK"]
    if {![llength $srams] || [llength $captures] != 64 * [llength $srams]} {
        error "planned latency: [llength $srams] SRAM clock pins and [llength $captures] capture register clock pins"
    }
    list $srams $captures
}

proc set_planned_latency {} {
    lassign [planned_clock_pins] srams captures
    set_clock_latency -$::planned_sram_lead $srams
    set_clock_latency -$::env(BANK_CLOCK_LEAD) $captures
    puts [format "planned latency: %d SRAM clock pins at -%.3f ns, %d capture register clock pins at -%.3f ns" \
        [llength $srams] $::planned_sram_lead [llength $captures] $::env(BANK_CLOCK_LEAD)]
}

proc unset_planned_latency {} {
    lassign [planned_clock_pins] srams captures
    unset_clock_latency $srams
    unset_clock_latency $captures
}
