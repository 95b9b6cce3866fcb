# outline fixed from the derivative's synthesis, on the row and site grid
export DIE_AREA = 0 0 3072.60 2194.72
export CORE_AREA = 25.44 26.46 3047.52 2169.72

# SRAM columns between the write buffers' strips, the output queues east of the odd column
export SRAM_STRIP = 230
export SRAM_EAST_STRIP = 410

# The write buffers' regions hold the global placements and are taken away after them, so that repair,
# the clock tree and the register copies place freely.
export UNIT_REGIONS = $(FLOW_DIR)/rebinner3_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/open_regions.tcl

# The capture registers drive the crossbar's longer wires at twice the strength.
export CAPTURE_REGISTER_CELL = sg13g2_sdfrbpq_2

# Repair after routing aims past zero, because its estimates for the touched nets read about 0.1 ns
# better than the extraction that follows.
export ECO_SETUP_MARGIN = 0.2
