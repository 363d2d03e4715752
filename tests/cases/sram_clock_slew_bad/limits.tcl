# Clock slew limits (ps) below the measured slew of the partition's SRAM
# clock pins, for scripts/sram_clock_slew.tcl (LIMITS): a broken input
set slew_limit(fakeram7_64x256) 20.0
