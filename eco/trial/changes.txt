# Trial ECO: revision 0x03 and STATUS.WAITED, on spare cells
#
#   spare NAME KIND          take the nearest free spare of KIND as NAME
#   spare NAME KIND near port PORT
#                            take the free spare of KIND nearest to the pin
#                            of PORT, as a register that samples it must
#   connect NAME/PIN SOURCE  move an input to the net of SOURCE, which is a
#                            pin of the base (INSTANCE/PIN, by register name),
#                            an output of a taken spare, or "port NAME"
#   revision BIT low|high    drive revision bit BIT from the tie of that level
#
# Sources are the nets of the base before any change.

# Revision 0x02 to 0x03
revision 0 high

# WAITED: set while tone_valid is high and tone_ready low, cleared by the clk
# domain's reset. The flip-flop is clocked by clk and stays off the scan chains.
# It samples tone_valid, so it sits by that pin like the base's port registers.
# Its next state is !reset & (waited | tone_valid & !tone_ready), with
# reset = delay3_q/QN and waited = QN of the spare. The reset goes through a
# buffer beside delay3_q, whose QN has too little drive left for the long wire.
spare waited         sdfh near port tone_valid
spare ready_low      inv
spare refused_n      nand2
spare reset_copy     buf4
spare waited_next    aoi21
connect ready_low/A      port tone_ready
connect refused_n/A      port tone_valid
connect refused_n/B      ready_low/Y
connect waited_next/A1   waited/QN
connect waited_next/A2   refused_n/Y
connect reset_copy/A     u_clk_reset.delay3_q/QN
connect waited_next/B    reset_copy/Y
connect waited/D         waited_next/Y

# STATUS bit 4 into the response register: its D becomes
# D | (is_status & waited), where is_status = !cmd_addr_q[13] & cmd_addr_q[4],
# from the QN outputs of the command register. Those outputs also feed the
# prior-table path, so each is taken through a buffer beside its register.
spare addr13_copy    buf2
spare addr4_copy     buf2
spare read_bit4      ao22
spare status_waited  nor2
connect addr13_copy/A    u_regs.u_cfg_sync.cmd_addr_q[13]/QN
connect addr4_copy/A     u_regs.u_cfg_sync.cmd_addr_q[4]/QN
connect status_waited/A  addr4_copy/Y
connect status_waited/B  waited/QN
connect read_bit4/A1     status_waited/Y
connect read_bit4/A2     addr13_copy/Y
connect read_bit4/B1     u_regs.u_cfg_sync.resp_rdata_q[4]/D
connect read_bit4/B2     u_regs.u_cfg_sync.resp_rdata_q[4]/D
connect u_regs.u_cfg_sync.resp_rdata_q[4]/D  read_bit4/Y
