# SIGNALS OF THE RELEASE
# q NAME INSTANCE: a register's output. d NAME INSTANCE: the net at a register's D pin,
# the output of its release cone and hold cells.
q done_event u_result_out.done_event$_DFF_P_
q converged u_sequencer.converged$_DFFE_PP_
q reg_read u_cfg_axil.reg_read$_DFF_PN0_
q reg_write u_cfg_axil.reg_write$_DFF_PN0_
q wstrb0 u_cfg_axil.reg_wstrb[0]$_DFFE_PP_
q wdata2 u_cfg_axil.reg_wdata[2]$_DFFE_PP_
q addr2 u_cfg_axil.reg_addr[2]$_DFFE_PP_
q addr3 u_cfg_axil.reg_addr[3]$_DFFE_PP_
q addr4 u_cfg_axil.reg_addr[4]$_DFFE_PP_
q addr5 u_cfg_axil.reg_addr[5]$_DFFE_PP_
q addr6 u_cfg_axil.reg_addr[6]$_DFFE_PP_
q addr7 u_cfg_axil.reg_addr[7]$_DFFE_PP_
q addr8 u_cfg_axil.reg_addr[8]$_DFFE_PP_
q addr9 u_cfg_axil.reg_addr[9]$_DFFE_PP_
d irq_cone u_regs.irq$_DFF_PN0_
d rdata0_cone u_cfg_axil.rdata[0]$_DFFE_PN0P_
d rdata2_cone u_cfg_axil.rdata[2]$_DFFE_PN0P_

# NEW REGISTERS
# new NAME REGISTER LIKE: a spare flop that becomes REGISTER of the new synthesis, on the
# clock and reset of the release register LIKE
new status2 u_regs.irq_status[2]$_DFF_PN0_ u_regs.irq_status[0]$_DFF_PN0_
new enable2 u_regs.irq_enable[2]$_DFF_PN0_ u_regs.irq_enable[0]$_DFF_PN0_

# CROSSINGS
# A signal of clk_core that reaches a clk_cfg register through the added terms. Its path
# must cover the hold requirement of these crossings, the 0.5 ns source latency of clk_cfg
# and its uncertainty, with spare gates where the taps and terms fall short.
core converged 0.55
core done_event 0.55

# TERMS
# Written with & | ~ and mux(select, when_0, when_1). A term that an existing net carries,
# or its complement, is tapped there; the rest is mapped onto spare cells.
term low_block = ~addr9 & ~addr8 & ~addr7 & ~addr6
term index_id = ~addr5 & ~addr4 & ~addr3 & ~addr2
term index_status = ~addr5 & ~addr4 & addr3 & addr2
term index_enable = ~addr5 & addr4 & ~addr3 & ~addr2
term control_write = reg_write & wstrb0 & low_block
term status_clear = control_write & index_status & wdata2
term enable_write = control_write & index_enable
term not_converged = done_event & ~converged
term read_back = mux(addr4, status2, enable2) & (index_status | index_enable)
term status_next = not_converged | status2 & ~status_clear
term enable_next = mux(enable_write, enable2, wdata2)

# NEXT STATES
# next NAME: the D input of a new register. join INSTANCE: the D input of a release
# register, as its release cone OR the added term.
next status2 = status_next
next enable2 = enable_next
join u_regs.irq$_DFF_PN0_ = irq_cone | status_next & enable_next
join u_cfg_axil.rdata[0]$_DFFE_PN0P_ = rdata0_cone | reg_read & low_block & index_id
join u_cfg_axil.rdata[2]$_DFFE_PN0P_ = rdata2_cone | reg_read & low_block & read_back
