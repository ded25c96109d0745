# Bank clock tree, before

source flow/common/sram_clock.tcl
sram_clock_detach
