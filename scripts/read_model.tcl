source $::env(FLOW_VARIABLES)
set corner $::env(VIEW_CORNER)

# abstract, where the session places layouts
if {[llength [info commands read_lef]]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    set master [[ord::get_db] findMaster $::env(VIEW_CELL)]
    set units [[ord::get_db] getDbuPerMicron]
    set layers {}
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict incr layers "[$term getSigType] [[$box getTechLayer] getName]"
            }
        }
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    puts [format "abstract %s: %.3f x %.3f um, origin %s, %d pins" [$master getName] \
        [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
        [join [$master getOrigin]] [llength [$master getMTerms]]]
    dict for {kind count} $layers {
        puts "  $count shapes of $kind pins"
    }
    puts "  obstructions on $obstructions"
}

# one copy of the model in a top whose ports go straight to it, under the mode's constraints
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_liberty $::env(VIEW_LIBERTY)
set cell [get_lib_cells */$::env(VIEW_CELL)]
puts "model [get_full_name $cell]: [llength [get_lib_pins -of_objects $cell]] pins and buses"
set stream [open $::env(VIEW_NETLIST)]
set header ""
while {[gets $stream line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    append header $line\n
}
close $stream
regexp "module\\s+$::env(VIEW_CELL)\\s*\\((\[^)\]*)\\)" $header -> names
set connections [join [lmap name [split $names ,] {format ".%s(%s)" [string trim $name] [string trim $name]}] ", "]
close [file tempfile top .v]
set stream [open $top w]
puts $stream [regsub "module\\s+$::env(VIEW_CELL)\\s*\\(" $header "module views_top ("]
puts $stream "$::env(VIEW_CELL) u_block ($connections);\nendmodule"
close $stream
read_verilog $top
file delete $top
link_design views_top
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(VIEW_SDC)

# With the clock ideal, the timer puts the macro's registers on the ideal edge and its clock pin earlier
# by the model's insertion delay, so these slacks count the budgets from the registers, as the constraints do.
puts "\nmodel at the $corner corner"
foreach {title option pattern side} {"setup at the stream input" -from s_axis_tdata* startpoint
                                     "clock to output at the stream outputs" -to m_axis_tdata* endpoint} {
    set ports [get_ports $pattern]
    set port [get_full_name [get_property [lindex [find_timing_paths $option $ports -path_delay max] 0] $side]]
    puts "\n$title, worst at $port"
    report_checks $option $ports -path_delay max -format end -digits 3
    report_dcalc -from u_block/clk -to u_block/$port -digits 3
}
