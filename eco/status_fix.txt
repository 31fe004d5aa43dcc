# STATUS register of release 1.3.1 on the spare cells of release 1.3
# Nets of the release are named as in its final netlist. A flop's clock, scan enable and scan input come from its
# place in a scan chain. Every register keeps the polarity of the RTL's, so QN is its inverse.

# Decode a write address of STATUS (0x04)
gate aw2_invert inv role="write address bit 2 inverted" A=net:net365 Y=new:aw2_n
gate aw01_nor nor2 role="write address bits 0 and 1 zero" A=net:net363 B=net:net364 Y=new:aw01_zero
gate aw34_nor nor2 role="write address bits 3 and 4 zero" A=net:net366 B=net:net367 Y=new:aw34_zero
gate aw56_nor nor2 role="write address bits 5 and 6 zero" A=net:net368 B=net:net369 Y=new:aw56_zero
gate aw7_nor nor2 role="write address bit 7 zero and bit 2 set" A=net:net370 B=new:aw2_n Y=new:aw7_zero_aw2
gate aw_and ao32 role="write address bits 0, 1 and 3 to 6 zero" A1=new:aw01_zero A2=new:aw34_zero A3=new:aw56_zero B1=tie B2=tie Y=new:aw_zero_0_6
gate aw_status_nand nand2 role="write address not STATUS" A=new:aw_zero_0_6 B=new:aw7_zero_aw2 Y=new:aw_status_n
gate aw_take_nor nor2 role="STATUS address accepted now" A=net:_016645_ B=new:aw_status_n Y=new:aw_take_status

# Clock the new AXI registers from a leaf of their own
# Every leaf of the s_axi_aclk tree is wired on M6, so a spare buffer on the net ahead of them stands in for a
# leaf buffer, which keeps the new registers' clock near the others' and that net's load low.
gate axi_clock_leaf buf role="clock leaf of the new AXI registers" A=net:clknet_1_0_0_s_axi_aclk Y=new:status_axi_clock

# Hold whether the accepted write address was STATUS's
gate address_status_invert inv role="STATUS address held" A=new:address_status_n Y=new:address_status_q
gate write_status_ao ao21 role="write goes to STATUS" A1=net:_016645_ A2=new:address_status_q B=new:aw_take_status Y=new:write_status
gate address_status_flop flop role="STATUS address register" domain=s_axi_aclk CLK=new:status_axi_clock D=new:write_status QN=new:address_status_n

# Request the clear of the written bits for one AXI cycle
gate write_now_nand nand2 role="no STATUS write now" A=net:_016658_ B=new:write_status Y=new:status_write_n
gate strobe0_mux aoi22 role="write strobe 0 inverted" A1=net:_015558_ A2=net:net5761 B1=net:_016644_ B2=net:_016660_ Y=new:write_strobe0_n
gate status_write_or or2 role="no STATUS write of byte 0 now" A=new:status_write_n B=new:write_strobe0_n Y=new:status_byte0_n
gate field0_mux aoi22 role="write data bit 0 inverted" A1=net:_015558_ A2=net:net374 B1=net:_016644_ B2=net:_016663_ Y=new:write_field0_n
gate field1_mux aoi22 role="write data bit 1 inverted" A1=net:_015558_ A2=net:net378 B1=net:_016644_ B2=net:_016667_ Y=new:write_field1_n
gate clear0_nor nor2 role="clear DROPPED requested" A=new:status_byte0_n B=new:write_field0_n Y=new:status_clear0_next
gate clear1_nor nor2 role="clear FAILED requested" A=new:status_byte0_n B=new:write_field1_n Y=new:status_clear1_next
gate clear0_flop flop role="DROPPED clear request register" domain=s_axi_aclk CLK=new:status_axi_clock D=new:status_clear0_next QN=new:status_clear0_n
gate clear1_flop flop role="FAILED clear request register" domain=s_axi_aclk CLK=new:status_axi_clock D=new:status_clear1_next QN=new:status_clear1_n

# Answer OKAY to a write of STATUS
gate write_error_and ao21 role="write response of STATUS OKAY" A1=pin:u_axi_regs.write_error$_DFFE_PP_/D A2=new:status_write_n B=tie Y=new:write_error_next
rewire u_axi_regs.write_error$_DFFE_PP_ D new:write_error_next

# Clear each flag at the first clk edge of its request
# The request registers are clocked early in the s_axi_aclk tree, so two buffers hold the path into the clk domain.
gate clear_seen_nand nand2 role="clear request seen" A=new:status_clear0_n B=new:status_clear1_n Y=new:clear_seen_next
gate clear_seen_delay buf role="clear request seen, hold delay" A=new:clear_seen_next Y=new:clear_seen_delayed
gate clear_seen_delay2 buf role="clear request seen, second hold delay" A=new:clear_seen_delayed Y=new:clear_seen_late
gate clear_seen_flop flop role="clear request seen register" domain=clk D=new:clear_seen_late QN=new:clear_seen_n
gate clear0_invert inv role="DROPPED clear request" A=new:status_clear0_n Y=new:status_clear0_q
gate clear1_invert inv role="FAILED clear request" A=new:status_clear1_n Y=new:status_clear1_q

# Set each flag with its counter and keep it until cleared
gate dropped_keep aoi22 role="DROPPED kept" A1=new:dropped_n A2=new:dropped_n B1=new:status_clear0_q B2=new:clear_seen_n Y=new:dropped_kept
gate failed_keep aoi22 role="FAILED kept" A1=new:failed_n A2=new:failed_n B1=new:status_clear1_q B2=new:clear_seen_n Y=new:failed_kept
gate dropped_next oa22 role="DROPPED next state" A1=pin:u_frame_ctrl.u_frames_dropped_gate.u_cell/ENA A2=new:dropped_kept B1=net:_015549_ B2=net:_015549_ Y=new:dropped_next
gate failed_next oa22 role="FAILED next state" A1=pin:u_frame_ctrl.u_frames_failed_gate.u_cell/ENA A2=new:failed_kept B1=net:_015549_ B2=net:_015549_ Y=new:failed_next
gate dropped_flop flop role="DROPPED flag register" domain=clk D=new:dropped_next QN=new:dropped_n
gate failed_flop flop role="FAILED flag register" domain=clk D=new:failed_next QN=new:failed_n

# Read STATUS (0x04) with OKAY, zero during a core reset
gate ar_and ao32 role="read address bits 0, 1, 3 to 7 zero" A1=net:_016040_ A2=net:_016044_ A3=net:_016048_ B1=tie B2=tie Y=new:ar_zero_not_2
gate ar_status_and ao21 role="read address STATUS" A1=new:ar_zero_not_2 A2=net:net355 B=tie Y=new:ar_status
# The flags join the read data ahead of its hold buffers, which the paths from the core domain need too. The core
# reset is taken from a buffer early in its tree, since its last buffers leave little time to the AXI edge.
gate dropped_read inv role="DROPPED readable" A=new:dropped_n Y=new:dropped_q
gate failed_read inv role="FAILED readable" A=new:failed_n Y=new:failed_q
gate read0_or ao32 role="read data bit 0" A1=new:ar_status A2=net:net4312 A3=new:dropped_q B1=pin:hold7080/A B2=pin:hold7080/A Y=new:read_value0
gate read1_or ao32 role="read data bit 1" A1=new:ar_status A2=net:net4312 A3=new:failed_q B1=pin:hold7082/A B2=pin:hold7082/A Y=new:read_value1
rewire hold7080 A new:read_value0
rewire hold7082 A new:read_value1
check u_axi_regs.s_axi_rdata[0]$_DFF_P_
check u_axi_regs.s_axi_rdata[1]$_DFF_P_
gate read_status_nand nand2 role="no STATUS read now" A=net:_015544_ B=new:ar_status Y=new:read_status_n
gate read_error_and ao21 role="read response of STATUS OKAY" A1=pin:u_axi_regs.read_error$_DFFE_PP_/D A2=new:read_status_n B=tie Y=new:read_error_next
rewire u_axi_regs.read_error$_DFFE_PP_ D new:read_error_next

# Registers of the synthesis and their spare flops
register u_axi_regs.address_status$_DFF_P_ address_status_flop
register u_axi_regs.status_clear[0]$_DFF_P_ clear0_flop
register u_axi_regs.status_clear[1]$_DFF_P_ clear1_flop
register u_frame_ctrl.status_clear_seen$_DFF_P_ clear_seen_flop
register u_frame_ctrl.status_flags[0]$_DFF_P_ dropped_flop
register u_frame_ctrl.status_flags[1]$_DFF_P_ failed_flop
