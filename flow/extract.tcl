source $::env(FLOW_VARIABLES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# extraction as the sign-off makes it
# This script runs in the open extractor that the sign-off uses. The layout tool's own extraction of the
# same layout put the 20 worst setup paths up to 89 ps off the sign-off's, against 1 ps with this one.
# The rules hold one nominal model. Sign-off scales every wire capacitance by 1.12 at the slow corner
# (max RC) and by 0.88 at the fast one (min RC), and keeps resistance, so each corner's file gets its
# capacitance unit scaled in the same way.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set out $::env(EXTRACT_OUT)
file mkdir $out
set nominal $out/nominal.spef
write_spef $nominal

foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $nominal]
    set target [open $out/$corner.spef.new w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $target "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $out/$corner.spef.new $out/$corner.spef
}
file delete $nominal
