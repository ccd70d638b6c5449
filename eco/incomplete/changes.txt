# STATUS.INCOMPLETE and revision 0x02 on the release 1.1 base
#
#   spare NAME KIND          take a free spare of KIND as NAME
#   connect NAME/PIN SOURCE  move an input to the net of SOURCE, which is a
#                            pin of the base (INSTANCE/PIN, by register name),
#                            an output of a taken spare, or "port NAME"
#   revision BIT low|high    drive revision bit BIT from the tie of that level
#
# Sources are the nets of the base before any change. Gate names below are
# those of the release 1.1 layout, the base that this change keeps.

# Revision 0x01 to 0x02
revision 0 low
revision 1 high

# Flag register
# next = !reset & (set | flag & !clear), set = write_valid_q & word 0 &
# record_open_q. u_wstore._1473_ gives write_word_q != 0, u_wstore._1870_
# record_open_q, and pin A of u_wstore._1882_ the clk domain's reset (high
# while in reset) beside record_open_q.
spare incomplete     sdfh
spare word0_written  nor2
spare flag           inv
spare stays_n        aoi22
spare incomplete_d   nor2
connect word0_written/A  u_wstore.write_valid_q/QN
connect word0_written/B  u_wstore._1473_/Y
connect flag/A           incomplete/QN
connect stays_n/A1       word0_written/Y
connect stays_n/A2       u_wstore._1870_/Y
connect stays_n/B1       flag/Y
connect stays_n/B2       not_cleared/Y
connect incomplete_d/A   stays_n/Y
connect incomplete_d/B   u_wstore._1882_/A
connect incomplete/D     incomplete_d/Y

# Clear: the check state of a STATUS write with bit 9 set.
# u_regs.u_cfg_sync._224_ is state_q == CHECK, _343_ is_status and _228_
# cmd_write_q. Bit 9 of the write data is taken from QN of its register
# through a buffer beside it, because the inverter on the other side starts
# the prior tables' write data, a path with little slack.
spare data9_n        buf2
spare check_status_n nand2
spare status_bit9_w  nor2
spare not_cleared    nand2
connect data9_n/A         u_regs.u_cfg_sync.cmd_wdata_q[9]/QN
connect check_status_n/A  u_regs.u_cfg_sync._224_/Y
connect check_status_n/B  u_regs.u_cfg_sync._343_/Y
connect status_bit9_w/A   check_status_n/Y
connect status_bit9_w/B   data9_n/Y
connect not_cleared/A     status_bit9_w/Y
connect not_cleared/B     u_regs.u_cfg_sync._228_/Y

# STATUS bit 9 into the response register: D becomes D | is_status & flag.
# u_regs.u_cfg_sync._242_ is !is_status.
spare status_bit9    nor2
spare read_bit9      ao22
connect status_bit9/A    u_regs.u_cfg_sync._242_/Y
connect status_bit9/B    incomplete/QN
connect read_bit9/A1     status_bit9/Y
connect read_bit9/A2     status_bit9/Y
connect read_bit9/B1     u_regs.u_cfg_sync.resp_rdata_q[9]/D
connect read_bit9/B2     u_regs.u_cfg_sync.resp_rdata_q[9]/D
connect u_regs.u_cfg_sync.resp_rdata_q[9]/D  read_bit9/Y
