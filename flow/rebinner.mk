# outline fixed at RTL freeze
export DIE_AREA = 0 0 2694.80 1924.88
export CORE_AREA = 25 25 2669.80 1899.88

# SRAM columns inside strips for the input and output logic
export SRAM_STRIP = 170
