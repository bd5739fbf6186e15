# ----------------------------------------------------------------------------
# edits.txt : release 1.1 pilot peak flag on the spare cells
# ----------------------------------------------------------------------------
# One edit a line:
#   net NAME                    new net
#   connect INSTANCE PIN NET    pin to a net, off its old one
#   disconnect INSTANCE PIN     pin left open
# Taps are nets of the 1.0 netlist. Register outputs are QN, so the taps on
# ingest's input register carry inverted bits, which leaves each XOR as it is.

# ============================================================================
# Peak values, one cluster an antenna
# ============================================================================

# A value is a peak where its bits 11 and 10 differ. The second XOR of each
# cluster is an AOI21 fed by a NOR2 of the same two bits.

# antenna 0: I bits 11:10 (_07589_ _07588_), Q bits 23:22 (_07601_ _07600_)
net peak_x0
net peak_q0_low
net peak_x1
net peak_n01
connect spare_00_xor_0 A  _07589_
connect spare_00_xor_0 B  _07588_
connect spare_00_xor_0 Y  peak_x0
connect spare_00_nor_0 A  _07601_
connect spare_00_nor_0 B  _07600_
connect spare_00_nor_0 Y  peak_q0_low
connect spare_00_aoi_0 A1 _07601_
connect spare_00_aoi_0 A2 _07600_
connect spare_00_aoi_0 B  peak_q0_low
connect spare_00_aoi_0 Y  peak_x1
connect spare_00_nor_1 A  peak_x0
connect spare_00_nor_1 B  peak_x1
connect spare_00_nor_1 Y  peak_n01

# antenna 1: I bits 35:34 (_07613_ _07612_), Q bits 47:46 (_07625_ _07624_)
net peak_x2
net peak_q1_low
net peak_x3
net peak_n23
net peak_any_a
connect spare_01_xor_0  A  _07613_
connect spare_01_xor_0  B  _07612_
connect spare_01_xor_0  Y  peak_x2
connect spare_01_nor_0  A  _07625_
connect spare_01_nor_0  B  _07624_
connect spare_01_nor_0  Y  peak_q1_low
connect spare_01_aoi_0  A1 _07625_
connect spare_01_aoi_0  A2 _07624_
connect spare_01_aoi_0  B  peak_q1_low
connect spare_01_aoi_0  Y  peak_x3
connect spare_01_nor_1  A  peak_x2
connect spare_01_nor_1  B  peak_x3
connect spare_01_nor_1  Y  peak_n23
connect spare_01_nand_0 A  peak_n01
connect spare_01_nand_0 B  peak_n23
connect spare_01_nand_0 Y  peak_any_a

# antenna 2: I bits 59:58 (_07637_ _07636_), Q bits 71:70 (_07649_ _07648_)
net peak_x4
net peak_q2_low
net peak_x5
net peak_n45
connect spare_02_xor_0 A  _07637_
connect spare_02_xor_0 B  _07636_
connect spare_02_xor_0 Y  peak_x4
connect spare_02_nor_0 A  _07649_
connect spare_02_nor_0 B  _07648_
connect spare_02_nor_0 Y  peak_q2_low
connect spare_02_aoi_0 A1 _07649_
connect spare_02_aoi_0 A2 _07648_
connect spare_02_aoi_0 B  peak_q2_low
connect spare_02_aoi_0 Y  peak_x5
connect spare_02_nor_1 A  peak_x4
connect spare_02_nor_1 B  peak_x5
connect spare_02_nor_1 Y  peak_n45

# antenna 3: I bits 83:82 (_07661_ _07660_), Q bits 95:94 (_07673_ _07672_)
net peak_x6
net peak_q3_low
net peak_x7
net peak_n67
net peak_any_b
connect spare_03_xor_0  A  _07661_
connect spare_03_xor_0  B  _07660_
connect spare_03_xor_0  Y  peak_x6
connect spare_03_nor_0  A  _07673_
connect spare_03_nor_0  B  _07672_
connect spare_03_nor_0  Y  peak_q3_low
connect spare_03_aoi_0  A1 _07673_
connect spare_03_aoi_0  A2 _07672_
connect spare_03_aoi_0  B  peak_q3_low
connect spare_03_aoi_0  Y  peak_x7
connect spare_03_nor_1  A  peak_x6
connect spare_03_nor_1  B  peak_x7
connect spare_03_nor_1  Y  peak_n67
connect spare_03_nand_0 A  peak_n45
connect spare_03_nand_0 B  peak_n67
connect spare_03_nand_0 Y  peak_any_b

# ============================================================================
# Flag
# ============================================================================

# The flop keeps PEAK and gives its inverse on QN (peak_flag_n). Next state:
# not rst and (a peak beat or PEAK without a clear). Beat valid is
# input_valid and input_loaded (_10532_ _10531_ inverted); _11608_ is the
# core's rst.
net peak_beat
net peak_set_n
net peak_keep_n
net peak_next
net peak_flag_n
net peak_clear
connect spare_04_nor_0  A   _10532_
connect spare_04_nor_0  B   _10531_
connect spare_04_nor_0  Y   peak_beat
connect spare_04_oai_0  A1  peak_any_a
connect spare_04_oai_0  A2  peak_any_b
connect spare_04_oai_0  B   peak_beat
connect spare_04_oai_0  Y   peak_set_n
connect spare_04_ao_0   A1  peak_flag_n
connect spare_04_ao_0   A2  peak_set_n
connect spare_04_ao_0   B1  peak_clear
connect spare_04_ao_0   B2  peak_set_n
connect spare_04_ao_0   Y   peak_keep_n
connect spare_04_nor_1  A   peak_keep_n
connect spare_04_nor_1  B   _11608_
connect spare_04_nor_1  Y   peak_next
connect spare_04_flop_0 D   peak_next
connect spare_04_flop_0 QN  peak_flag_n

# Scan: the flop follows rst_held, on the same clock leaf
# (clknet_leaf_105_clk), and u_solver.written[0] now follows the flop.
connect spare_04_flop_0 SE scan_en_buffer_0_0_out
connect spare_04_flop_0 SI _10482_
connect u_solver.written\[0\]$_DFF_P_ SI peak_flag_n

# ============================================================================
# STATUS clear and read
# ============================================================================

# _38291_ is an accepted register write without error, _15427_ the STATUS
# offset, _00678_ write data bit 1 inverted and _15559_ an accepted register
# read. peak_rdata is the read mux term of ack_rdata[1], low for a set bit.
net peak_write_n
net peak_read_n
net peak_rdata
connect spare_05_nand_0 A   _38291_
connect spare_05_nand_0 B   _15427_
connect spare_05_nand_0 Y   peak_write_n
connect spare_05_nor_0  A   peak_write_n
connect spare_05_nor_0  B   _00678_
connect spare_05_nor_0  Y   peak_clear
connect spare_05_nand_1 A   _15559_
connect spare_05_nand_1 B   _15427_
connect spare_05_nand_1 Y   peak_read_n
connect spare_05_ao_0   A1  peak_flag_n
connect spare_05_ao_0   A2  _15492_
connect spare_05_ao_0   B1  peak_read_n
connect spare_05_ao_0   B2  _15492_
connect spare_05_ao_0   Y   peak_rdata
connect _48092_         C1  peak_rdata

# A STATUS write no longer ends in error: the STATUS term of the register
# write error (C of _69423_) goes to a spare tie-low.
connect _69423_ C spare_05_tie_net_0
