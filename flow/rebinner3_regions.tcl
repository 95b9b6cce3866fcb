# region, units of the unit map, boxes (x0 y0 x1 y1 in um)
# The write buffers of each channel parity stand around the SRAM column that they feed, the even ones
# with the input stream by the input pins. The knot tables and the offset generator need no place beside
# the channels, so they take the north end of the centre band, in a box sized for 60% of its units'
# synthesized area, and the lanes spread over the rest of the band. Everything else places freely.
set unit_regions {
    west {u_writer_even u_stream} {
        {50.40 26.46 220.88 2120.58}
        {220.88 1892.54 1025.36 2120.58}
        {220.88 26.46 1025.36 254.50}
    }
    east {u_writer_odd} {
        {2622.80 26.46 2798.40 2120.58}
        {1818.32 1892.54 2622.80 2120.58}
        {1818.32 26.46 2622.80 254.50}
    }
    north {u_geometry u_generator} {
        {1025.36 1745.70 1818.32 2120.58}
    }
}
