# input interface, clock, reset and scan inputs on the west edge
set west {}
set east {}
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[regexp {^(s_axis_|clk$|rst_n$|scan_en$|scan_in\[)} $name]} {
        lappend west $name
    } elseif {[regexp {^(m_axis_|scan_out\[)} $name]} {
        lappend east $name
    } elseif {[$port getSigType] ni {POWER GROUND}} {
        utl::error FLW 10 "port $name has no edge"
    }
}
set_io_pin_constraint -pin_names $west -region left:*

# output interfaces and scan outputs on the east edge
set_io_pin_constraint -pin_names $east -region right:*
