# Release 2.2 of spa4 on the routed database of release 2.1: STATUS bit 18
# DATA_LOST from spare cells, and revision 0x03.
# connect INSTANCE PIN NET reason, or disconnect INSTANCE PIN reason. A net
# named eco_* is new; any other net is one of the 2.1 netlist, tapped here.

# DATA_LOST FLIP-FLOP
# Spare flip-flop of cluster 68 on the gated clk (leaf clknet_leaf_478__02369_), the nearest spare
# flip-flop of no control register. Its clock, SCE on scan_en, SCD and Q stay on the scan chain.
connect spare_68_flop D eco_data_lost_next            next state of the flag, from the gates below
connect spare_68_flop RESET_B net11103                 compute reset of the status flags, reset leaf of fanout11103 (5 RESET_B loads, 6 after)
connect spare_68_flop Q_N eco_data_lost_n              flag inverted, for the read path

# NEXT STATE
# data_lost_next = frame_drop | pair_drop | (data_lost & !clear), from cluster 68, whose gates are
# the nearest of no control register.
connect spare_68_nor2_0 A _04772_                      frame_drop, Q of u_core.u_frame_ctrl.frame_drop (3 loads, 4 after)
connect spare_68_nor2_0 B _04813_                      pair_drop, Q of u_core.u_frame_ctrl.pair_drop (3 loads, 4 after)
connect spare_68_nor2_0 Y eco_drop_n                   no drop counted in this cycle
connect spare_68_nand2_0 A spare_68_q                  the flag, Q of spare_68_flop (also its scan output, 2 loads after)
connect spare_68_nand2_0 B _04646_                     clear inverted, output of _42126_ as the other sticky flags take it (6 loads, 7 after)
connect spare_68_nand2_0 Y eco_flag_held_n             flag kept through a cycle without clear, inverted
connect spare_68_nand2_1 A eco_drop_n                  next state
connect spare_68_nand2_1 B eco_flag_held_n             next state
connect spare_68_nand2_1 Y eco_data_lost_next          to the flip-flop's D

# READ PATH
# rdata18_next = old rdata18_next | (STATUS selected & read taken & data_lost), from the spares
# beside the register file that are the nearest of the fewest control registers (2 in all).
connect spare_71_nand2_0 A _04308_                     STATUS address decode, output of _41950_ as bits 16 and 17 take it (3 loads, 4 after)
connect spare_71_nand2_0 B net1692                     Q of u_core.u_regs.axi_arready, the load term of the read data (4 loads, 5 after)
connect spare_71_nand2_0 Y eco_status_read_n           STATUS read taken, inverted
connect spare_71_nor2_1 A eco_status_read_n            flag on a STATUS read
connect spare_71_nor2_1 B eco_data_lost_n              flag on a STATUS read
connect spare_71_nor2_1 Y eco_data_lost_read           the new term of bit 18
connect spare_69_nor2_1 A _04226_                      old next state of axi_rdata[18], output of _42090_ (its flip-flop leaves it, 1 load after)
connect spare_69_nor2_1 B eco_data_lost_read           new term
connect spare_69_nor2_1 Y eco_rdata18_next_n           next state of bit 18, inverted
connect spare_70_inv_1 A eco_rdata18_next_n            next state of bit 18
connect spare_70_inv_1 Y eco_rdata18_next              to the read data flip-flop
connect u_core.u_regs.axi_rdata[18]$_DFFE_PP0P_ D eco_rdata18_next   bit 18 of the read data takes the new next state

# REVISION 0x03
disconnect u_core.u_regs.u_revision.tie_0 L_LO         bit 0 leaves its low tie
connect u_core.u_regs.u_revision.spare_0 L_HI _04184_  bit 0 from the high tie beside it (1 load), ID 0x5350_4203
