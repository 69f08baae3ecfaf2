u_ahb_regs.data_command$_SDFFE_PP0P_
u_ahb_regs.data_read$_SDFFE_PP0P_
