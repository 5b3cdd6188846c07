# ============================================================================
# spare_buffer_trial.eco  Spare buffer in front of one settings read load
# ============================================================================
# The pclk copy of fit_count_floor bit 5 reaches the APB read mux gate
# _47161_ with 17.3 ns of setup and 0.46 ns of hold slack on the routed
# base of commit 83bc506, and spare_y00_x11 is its nearest island, 14 um
# away. Release 1.1's base has the same names.

# Read mux input off the setting
cut _47161_/B1

# Spare buffer between them
connect spare_y00_x11_buf0/A u_apb_regs.fit_count_floor\[5\]
connect spare_y00_x11_buf0/X fit_count_floor_5_buffered
connect _47161_/B1 fit_count_floor_5_buffered
