# paths whose slack the change's record compares (flow/eco_paths.tcl)
# label               from   to
fifo_reset_core_side  *      {u_res_fifo.u_rst_rd.stage1_q*/D}
fifo_reset_smp_side   *      {u_res_fifo.u_rst_wr.stage1_q*/D}
id_read_bit2          *      {u_regs.s_axi_rdata?2?$_*/D}
nco_operand_rate      *      {u_nco.operand_rate*/D}
