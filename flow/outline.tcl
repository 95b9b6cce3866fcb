set netlist $::env(SYNTH_NETLIST_FILES)
set result $::env(WORK_HOME)/outline.mk
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

# area of the synthesized netlist
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# core at the starting utilization, die at its aspect ratio with the core margin all round
set utilization $::env(START_UTILIZATION)
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (aspect * h - 2 margin) (h - 2 margin) = core area, solved for the die height h
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set out [open $result w]
puts $out [format "# %d cells of %.0f um2, SRAMs of %.0f um2, at %.0f%% of the core" \
    $cells $cell_area $macro_area [expr {100 * $utilization}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
    $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out

puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um (%.4f:1), utilization %.2f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
