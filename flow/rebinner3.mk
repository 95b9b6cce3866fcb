# outline of release 1.4, solved once from the synthesis of release 1.3 with the spare cells counted
# (make outline MACRO=rebinner3), on the row and site grid
export DIE_AREA = 0 0 3003.840 2145.600
export CORE_AREA = 25.44 26.46 2978.40 2120.58

# SRAM columns between the write buffers' strips, the output queues east of the odd column. The centre
# band keeps its width of release 1.3, and the strips give up the core's lost width in proportion.
export SRAM_STRIP = 205.44
export SRAM_EAST_STRIP = 365.44

# The write buffers' regions hold the global placements and are taken away after them, so that repair,
# the clock tree and the register copies place freely.
export UNIT_REGIONS = $(FLOW_DIR)/rebinner3_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/open_regions.tcl

# The capture registers drive the crossbar's longer wires at twice the strength.
export CAPTURE_REGISTER_CELL = sg13g2_sdfrbpq_2

# Repair after routing aims past zero, because its estimates for the touched nets read about 0.1 ns
# better than the extraction that follows.
export ECO_SETUP_MARGIN = 0.2
