# per-instance power of a routed layout, on the sign-off run's parasitics and workload activity
set run $::env(SIGNOFF_RUN)
set activity $::env(ACTIVITY)
set out_dir $::env(BREAKDOWN_DIR)

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $run/layout/final.odb

set spef [glob $run/parasitics/typ_*.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source constraints/func.sdc

# the activity file sets every pin by its flat name, from a table in the namespace so
namespace eval ::so {}
source $activity

# first pass: the workload as simulated
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
set registers {}
set kinds {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
        set kind sram
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
        set kind gate
    } elseif {[llength [get_pins -quiet -of_objects $inst -filter "name == CLK"]]} {
        set kind register
        lappend registers $inst
    } else {
        set kind cell
    }
    set power($inst) [sta::instance_power $inst $scene]
    dict set kinds $inst $kind
}

# second pass: registers with every pin but the clock held still, so that their internal power is
# what the clock pin alone costs
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin name] eq "CLK"} continue
        sta::set_power_pin_activity $pin 0 0
    }
}
foreach inst $registers {
    set clock_power($inst) [lindex [sta::instance_power $inst $scene] 0]
}

foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set clock_internal [expr {[info exists clock_power($inst)] ? $clock_power($inst) : 0.0}]
    puts $table [join [list $name [get_property $inst ref_name] [dict get $kinds $inst] {*}[lrange $power($inst) 0 2] $clock_internal] \t]
}
close $table

# gated clocks: the gate's clock and output toggle counts give its enabled share
set gates [open $out_dir/gates.tsv w]
puts $gates "instance\tclock_density\tgated_density"
foreach inst [dict keys $kinds] {
    if {[dict get $kinds $inst] ne "gate"} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    set clock_density [lindex [get_property [get_pins -of_objects $inst -filter "name == CLK"] activity] 0]
    set gated_density [lindex [get_property [get_pins -of_objects $inst -filter "name == GCLK"] activity] 0]
    puts $gates [join [list $name $clock_density $gated_density] \t]
}
close $gates
puts "BREAKDOWN WRITTEN"
