# one spare cluster: instance suffix, master and the level tied to each input
set ::spare_cells {
    nand2_0    sg13g2_nand2_1       {A 0 B 0}
    nand2_1    sg13g2_nand2_1       {A 0 B 0}
    nor2_0     sg13g2_nor2_1        {A 0 B 0}
    nor2_1     sg13g2_nor2_1        {A 0 B 0}
    inv_0      sg13g2_inv_1         {A 0}
    inv_1      sg13g2_inv_1         {A 0}
    and2       sg13g2_and2_1        {A 0 B 0}
    or2        sg13g2_or2_1         {A 0 B 0}
    xor2       sg13g2_xor2_1        {A 0 B 0}
    mux2       sg13g2_mux2_1        {A0 0 A1 0 S 0}
    aoi21      sg13g2_a21oi_1       {A1 0 A2 0 B1 0}
    buffer     sg13g2_buf_8         {A 0}
    delay_0    sg13g2_dlygate4sd3_1 {A 0}
    delay_1    sg13g2_dlygate4sd3_1 {A 0}
    clock_gate sg13g2_slgcp_1       {GATE 0 SCE 0 CLK 0}
    flop       sg13g2_sdfrbpq_1     {D 0 RESET_B 1}
}

# The flop's clock, shift enable and scan input are not tied: it hangs on the clock tree and the scan
# chains like every other flop, so that a fix that takes it finds it clocked and on a chain.
set ::spare_flop flop

# tie cell of each level, at most eight inputs apiece as the library's fanout limit asks
set ::spare_ties {
    0 {sg13g2_tielo L_LO tie_low}
    1 {sg13g2_tiehi L_HI tie_high}
}
set ::spare_tie_fanout 8
set ::spare_prefix spare_

# tie cells of one cluster, as suffix, master and level
proc spare_tie_cells {} {
    set inputs {0 0 1 0}
    foreach {suffix name pins} $::spare_cells {
        foreach {pin level} $pins {
            dict incr inputs $level
        }
    }
    set ties {}
    dict for {level count} $inputs {
        lassign [dict get $::spare_ties $level] name pin suffix
        for {set index 0} {$index < ($count + $::spare_tie_fanout - 1) / $::spare_tie_fanout} {incr index} {
            lappend ties ${suffix}_$index $name $level
        }
    }
    return $ties
}

# one cluster for each 200 x 200 um of free rows
set ::spare_pitch 200.0

# Rows free for logic, in um2: the rows less the stretches that a blockage covers, which are the SRAM
# channels once the rows are cut round the SRAMs and their halos.
proc spare_free_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box dy]] x0 y x1 height
        set covered {}
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {min([$area yMax], $y + $height) - max([$area yMin], $y) >= $height / 2} {
                lappend covered [list [expr {max([$area xMin], $x0)}] [expr {min([$area xMax], $x1)}]]
            }
        }
        set length [expr {$x1 - $x0}]
        set reach $x0
        foreach stretch [lsort -integer -index 0 $covered] {
            lassign $stretch from to
            if {$to > max($from, $reach)} {
                set length [expr {$length - ($to - max($from, $reach))}]
                set reach $to
            }
        }
        set free [expr {$free + double($length) * $height / $dbu / $dbu}]
    }
    return $free
}
