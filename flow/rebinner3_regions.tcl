# region, units of the unit map, boxes (x0 y0 x1 y1 in um)
# The write buffers of each channel parity stand around the SRAM column that they feed, the even ones
# with the input stream by the input pins. The knot tables and the offset generator need no place beside
# the channels, so they take the north end of the centre band, and the lanes spread over the rest of it
# from the top channel down. Everything else places freely.
set unit_regions {
    west {u_writer_even u_stream} {
        {50.40 26.46 245.84 2169.72}
        {245.84 1947.11 1050.32 2169.72}
        {245.84 26.46 1050.32 249.07}
    }
    east {u_writer_odd} {
        {2647.28 26.46 2867.52 2169.72}
        {1842.80 1947.11 2647.28 2169.72}
        {1842.80 26.46 2647.28 249.07}
    }
    north {u_geometry u_generator} {
        {1050.32 1700.00 1842.80 2169.72}
    }
}
