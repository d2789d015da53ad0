# Registers of release 1.1 whose next state ECO 1 changes. The read data of
# the register response takes BYTE_COUNT at 0x02C and the new ID, and its
# error flag no longer rises for a read or write of 0x02C. The equivalence
# proof of the ECO's netlist against the patched RTL fails if one is missing.
u_regs.response_error$_DFFE_PP_
u_regs.response_rdata[0]$_DFFE_PP_
u_regs.response_rdata[1]$_DFFE_PP_
u_regs.response_rdata[2]$_DFFE_PP_
u_regs.response_rdata[3]$_DFFE_PP_
u_regs.response_rdata[4]$_DFFE_PP_
u_regs.response_rdata[5]$_DFFE_PP_
u_regs.response_rdata[6]$_DFFE_PP_
u_regs.response_rdata[7]$_DFFE_PP_
u_regs.response_rdata[8]$_DFFE_PP_
u_regs.response_rdata[9]$_DFFE_PP_
u_regs.response_rdata[10]$_DFFE_PP_
u_regs.response_rdata[11]$_DFFE_PP_
u_regs.response_rdata[12]$_DFFE_PP_
u_regs.response_rdata[13]$_DFFE_PP_
u_regs.response_rdata[14]$_DFFE_PP_
u_regs.response_rdata[15]$_DFFE_PP_
u_regs.response_rdata[16]$_DFFE_PP_
u_regs.response_rdata[17]$_DFFE_PP_
u_regs.response_rdata[18]$_DFFE_PP_
u_regs.response_rdata[19]$_DFFE_PP_
u_regs.response_rdata[20]$_DFFE_PP_
u_regs.response_rdata[21]$_DFFE_PP_
u_regs.response_rdata[22]$_DFFE_PP_
u_regs.response_rdata[23]$_DFFE_PP_
u_regs.response_rdata[24]$_DFFE_PP_
u_regs.response_rdata[25]$_DFFE_PP_
u_regs.response_rdata[26]$_DFFE_PP_
u_regs.response_rdata[27]$_DFFE_PP_
u_regs.response_rdata[28]$_DFFE_PP_
u_regs.response_rdata[29]$_DFFE_PP_
u_regs.response_rdata[30]$_DFFE_PP_
u_regs.response_rdata[31]$_DFFE_PP_
