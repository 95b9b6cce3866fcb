# outline of release 1.4, solved once from the synthesis of release 1.3 with the spare cells counted
# (make outline), on the row and site grid
export DIE_AREA = 0 0 2622.795 1873.425
export CORE_AREA = 25.44 26.46 2597.76 1848.42

# The strips and the band lose the core's lost width in proportion, so that each keeps the placed
# density of release 1.3.
export SRAM_STRIP = 158.4
