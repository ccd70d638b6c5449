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
spare kept           nor2
spare stays_n        aoi21
spare incomplete_d   nor2
connect word0_written/A  u_wstore.write_valid_q/QN
connect word0_written/B  u_wstore._1473_/Y
connect kept/A           incomplete/QN
connect kept/B           clear/Y
connect stays_n/A1       word0_written/Y
connect stays_n/A2       u_wstore._1870_/Y
connect stays_n/B        kept/Y
connect incomplete_d/A   stays_n/Y
connect incomplete_d/B   u_wstore._1882_/A
connect incomplete/D     incomplete_d/Y

# Clear: the check state of a STATUS write with bit 9 set.
# u_regs.u_cfg_sync._224_ is state_q == CHECK, _343_ is_status, _228_
# cmd_write_q, and _3810_ cmd_wdata_q[9].
spare check_status_n nand2
spare write_bit9_n   nand2
spare clear          nor2
connect check_status_n/A  u_regs.u_cfg_sync._224_/Y
connect check_status_n/B  u_regs.u_cfg_sync._343_/Y
connect write_bit9_n/A    u_regs.u_cfg_sync._228_/Y
connect write_bit9_n/B    _3810_/Y
connect clear/A           check_status_n/Y
connect clear/B           write_bit9_n/Y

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
