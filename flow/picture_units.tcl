source $::env(FLOW_VARIABLES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# highlight group and legend colour of each unit; cells without a group keep the grey of the cell view
set groups {
    u_bank        {3 magenta     "SRAMs and capture registers"}
    u_writer      {2 cyan        "writer and write buffers"}
    u_writer_even {2 cyan        ""}
    u_writer_odd  {2 cyan        ""}
    u_arbiter     {4 red         "arbiter and crossbar"}
    u_crossbar    {4 red         ""}
    u_crossbar_west {4 red       ""}
    u_crossbar_east {4 red       ""}
    u_generator   {7 blue        "offset generator"}
    u_lane_0      {0 green       "lane 0"}
    u_lane_1      {1 yellow      "lane 1"}
    u_lane_2      {5 dark_green  "lane 2"}
    u_output      {6 dark_magenta "output queues"}
    other         {- gray        "other cells (input, geometry, reset, clock and scan)"}
}

set shown {other 1}
set units [open $::env(PICTURE_UNITS)]
while {[gets $units line] >= 0} {
    lassign [split $line] unit name
    if {[dict exists $groups $unit]} {
        gui::highlight_inst [string map {[ \\[ ] \\]} $name] [lindex [dict get $groups $unit] 0]
        dict set shown $unit 1
    }
}
close $units

# legend in a strip under the core, three entries a row, and the other cells on a row of their own
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set places {}
set entry 0
foreach {unit group} $groups {
    if {[lindex $group 2] eq "" || ![dict exists $shown $unit]} {
        continue
    }
    if {$unit eq "other"} {
        set entry [expr {($entry + 2) / 3 * 3}]
    }
    dict set places $unit $entry
    incr entry
}
set rows [expr {($entry + 2) / 3}]
set base [expr {0.2 * $height}]
set strip [expr {$base * max(3, $rows) / 3.0}]
dict for {unit entry} $places {
    lassign [dict get $groups $unit] highlight color text
    set x [expr {[lindex {0.01 0.37 0.69} [expr {$entry % 3}]] * $width}]
    set y [expr {-0.22 * $base - ($entry / 3) * 0.28 * $base}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size 16 "\u25a0"
    add_label -position [list [expr {$x + 0.025 * $width}] $y] -anchor "left center" -color white -size 12 $text
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list 0 [expr {-$strip}] $width $height] -width 800 $::env(PICTURE)
