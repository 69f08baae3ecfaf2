# flat timing launches rst_n from the register nearest the mean arrival of all three levels, a
# crossbar register whose clock comes about 7 ps later in shift mode at FF than that of the top's
# own reference, so the reset synchronizer's removal checks are mended here with 10 ps more
set_mode shift
set_clock_uncertainty -hold 18 [get_pins {u_reset_sync.stage1$_DFF_PN0_/CLK u_reset_sync.stage2$_DFF_PN0_/CLK}]
set_mode func
