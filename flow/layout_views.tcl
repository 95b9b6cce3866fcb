read_db $::env(VIEW_DATABASE)

# Every routing layer that the block uses is closed over the whole outline, so the chip routes over it
# on TopMetal2 alone and reaches the signal pins from the edge.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Only cells with no signal pin (fill) are left out of the netlist. The antenna diodes stay, because the
# parasitics and the layout hold them.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set kinds [lsort -unique [lmap term [$master getMTerms] {$term getSigType}]]
        if {![llength [lsearch -all -inline -not -regexp $kinds {^(POWER|GROUND)$}]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
