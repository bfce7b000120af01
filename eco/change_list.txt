# Release 1.4 gate-level change list on release 1.3's final layout (loss cause, ring bits 67:66)
# instance  pin  net. A pin that a line names leaves its release 1.3 net (a spare's tie) for this net,
# which is made where it does not exist yet. Every other pin keeps its net.

# Cause code, cluster area5
# bit 1 = busy_start | (lost_now & valid_q & dsp_running)
spare_area5_oai_0             A1      _00500_
spare_area5_oai_0             A2      _00498_
spare_area5_oai_0             B1      _04554_
spare_area5_oai_0             Y       eco_cause_new_1
# bit 0 = (busy_start & !window_active) | (dsp_running & !valid_q)
spare_area5_nor_0             A       _04554_
spare_area5_nor_0             B       \u_capture.window_active
spare_area5_nor_0             Y       eco_busy_outside
spare_area5_aoi_0             A1      net42431
spare_area5_aoi_0             A2      _00498_
spare_area5_aoi_0             B1      eco_busy_outside
spare_area5_aoi_0             Y       eco_cause_new_n_0
spare_area5_inverter_strong_0 A       eco_cause_new_n_0
spare_area5_inverter_strong_0 Y       eco_cause_new_0

# tag_event, repeated to area5
spare_area57_buffer_strong_0  A       _04564_
spare_area57_buffer_strong_0  X       eco_tag_event

# Update register u_capture.cause_latest, loaded with the tag on tag_event
spare_area5_mux_0             A0      \u_capture.cause_latest[1]
spare_area5_mux_0             A1      eco_cause_new_1
spare_area5_mux_0             S       eco_tag_event
spare_area5_mux_0             X       eco_cause_latest_d_1
spare_area5_tie_0             HI      eco_tie_high_area5
spare_area5_flop_0            CLK     clknet_leaf_7__00456_
spare_area5_flop_0            D       eco_cause_latest_d_1
spare_area5_flop_0            RESET_B eco_tie_high_area5
spare_area5_flop_0            SCE     net40605
spare_area5_flop_0            SCD     \u_capture.lost_carry
spare_area5_flop_0            Q       \u_capture.cause_latest[1]
\u_capture.window_active$_DFFE_PP0P_  SCD  \u_capture.cause_latest[1]

# The writeback mux selects on tag_event low (net47408, an inv_4), whose wire reaches this far
spare_writeback_mux_0         A0      eco_cause_new_0
spare_writeback_mux_0         A1      \u_capture.cause_latest[0]
spare_writeback_mux_0         S       net47408
spare_writeback_mux_0         X       eco_cause_latest_d_0
spare_writeback_tie_0         HI      eco_tie_high_writeback
spare_writeback_flop_0        CLK     clknet_leaf_6__00456_
spare_writeback_flop_0        D       eco_cause_latest_d_0
spare_writeback_flop_0        RESET_B eco_tie_high_writeback
spare_writeback_flop_0        SCE     net40852
spare_writeback_flop_0        SCD     \u_capture.settle_count[2]
spare_writeback_flop_0        Q       \u_capture.cause_latest[0]
\u_capture.settle_count[1]$_DFFE_PP0P_  SCD  \u_capture.cause_latest[0]
spare_writeback_buffer_strong_0  A    \u_capture.cause_latest[0]
spare_writeback_buffer_strong_0  X    eco_cause_latest_far_0
spare_area5_buffer_strong_0   A       eco_cause_latest_far_0
spare_area5_buffer_strong_0   X       eco_cause_latest_near_0

# Launch register u_capture.tag_cause, loaded with the tag on tag_launch
spare_area49_mux_0            A0      \u_capture.tag_cause[1]
spare_area49_mux_0            A1      \u_capture.cause_latest[1]
spare_area49_mux_0            S       _03473_
spare_area49_mux_0            X       eco_tag_cause_d_1
spare_area49_tie_0            HI      eco_tie_high_area49
spare_area49_flop_0           CLK     clknet_leaf_7__00456_
spare_area49_flop_0           D       eco_tag_cause_d_1
spare_area49_flop_0           RESET_B eco_tie_high_area49
spare_area49_flop_0           SCE     net40676
spare_area49_flop_0           SCD     \u_capture.lost_count[7]
spare_area49_flop_0           Q       \u_capture.tag_cause[1]
\u_capture.lost_count[0]$_DFFE_PP0P_  SCD  \u_capture.tag_cause[1]
spare_area49_buffer_strong_0  A       \u_capture.tag_cause[1]
spare_area49_buffer_strong_0  X       eco_tag_cause_far_1

spare_area57_mux_0            A0      \u_capture.tag_cause[0]
spare_area57_mux_0            A1      eco_cause_latest_near_0
spare_area57_mux_0            S       _03473_
spare_area57_mux_0            X       eco_tag_cause_d_0
spare_area57_tie_0            HI      eco_tie_high_area57
spare_area57_flop_0           CLK     clknet_leaf_0__00456_
spare_area57_flop_0           D       eco_tag_cause_d_0
spare_area57_flop_0           RESET_B eco_tie_high_area57
spare_area57_flop_0           SCE     net40631
spare_area57_flop_0           SCD     \u_capture.start_index[10]
spare_area57_flop_0           Q       \u_capture.tag_cause[0]
\u_capture.tag_index[0]$_DFFE_PP_  SCD  \u_capture.tag_cause[0]
spare_area57_inverter_strong_0  A     \u_capture.tag_cause[0]
spare_area57_inverter_strong_0  Y     eco_tag_cause_far_n_0

# Ring copy u_ring.tag_copy[34:33]: D = hold ? Q : (tag_cause & load), as for tag_copy[32]
# _03060_ is the hold term and _03061_ the load term (0 both while clk_sym's live flag is low).
# Without hold the load term is the live flag, whose complement _03057_ serves bit 33's nor2.
spare_ring_nand_0             A       eco_tag_cause_far_1
spare_ring_nand_0             B       _03061_
spare_ring_nand_0             Y       eco_copy_load_n_1
spare_ring_inverter_0         A       eco_copy_load_n_1
spare_ring_inverter_0         Y       eco_copy_load_1
spare_ring_mux_0              A0      eco_copy_load_1
spare_ring_mux_0              A1      \u_ring.tag_copy[34]
spare_ring_mux_0              S       _03060_
spare_ring_mux_0              X       eco_copy_d_1
spare_ring_flop_0             CLK     clknet_leaf_7__00450_
spare_ring_flop_0             D       eco_copy_d_1
spare_ring_flop_0             RESET_B net37259
spare_ring_flop_0             SCE     net40632
spare_ring_flop_0             SCD     \u_ring.tag_copy[5]
spare_ring_flop_0             Q       \u_ring.tag_copy[34]
\u_ring.shift_register[35]$_DFFE_PP0P_  SCD  \u_ring.tag_copy[34]

spare_ring_buffer_strong_0    A       _03057_
spare_ring_buffer_strong_0    X       eco_live_n
spare_area26_nor_0            A       eco_tag_cause_far_n_0
spare_area26_nor_0            B       eco_live_n
spare_area26_nor_0            Y       eco_copy_load_0
spare_area26_mux_0            A0      eco_copy_load_0
spare_area26_mux_0            A1      \u_ring.tag_copy[33]
spare_area26_mux_0            S       _03060_
spare_area26_mux_0            X       eco_copy_d_0
spare_area26_flop_0           CLK     clknet_leaf_11__00450_
spare_area26_flop_0           D       eco_copy_d_0
spare_area26_flop_0           RESET_B net37258
spare_area26_flop_0           SCE     scan_en_tree_1_13_x
spare_area26_flop_0           SCD     \u_ring.step_shift[0]
spare_area26_flop_0           Q       \u_ring.tag_copy[33]
\u_ring.shift_register[46]$_DFFE_PP0P_  SCD  \u_ring.tag_copy[33]

# Segment capture of bits 67:66: D = old D | (capture & tag_copy), net46827 being the capture term
spare_area57_aoi_0            A1      net46827
spare_area57_aoi_0            A2      \u_ring.tag_copy[34]
spare_area57_aoi_0            B1      _02804_
spare_area57_aoi_0            Y       eco_segment_d_n_67
spare_area57_inverter_0       A       eco_segment_d_n_67
spare_area57_inverter_0       Y       eco_segment_d_67
\u_ring.shift_register[67]$_DFFE_PP0P_  D  eco_segment_d_67

spare_area26_buffer_strong_0  A       \u_ring.tag_copy[33]
spare_area26_buffer_strong_0  X       eco_copy_far_0
spare_ring_aoi_0              A1      net46827
spare_ring_aoi_0              A2      eco_copy_far_0
spare_ring_aoi_0              B1      _02803_
spare_ring_aoi_0              Y       eco_segment_d_n_66
spare_ring_inverter_strong_0  A       eco_segment_d_n_66
spare_ring_inverter_strong_0  Y       eco_segment_d_66
\u_ring.shift_register[66]$_DFFE_PP0P_  D  eco_segment_d_66
