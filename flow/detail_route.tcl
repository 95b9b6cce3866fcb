# Fill cells go in ahead of the router, so that it sees them. Decap cells are left out because they
# break the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
