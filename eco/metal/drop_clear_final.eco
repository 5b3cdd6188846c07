# ============================================================================
# drop_clear_final.eco  DROP_COUNT clear on spares, final revision
# ============================================================================
# Applied to the final revision's routed database of release 1.1. The clear
# is the taken write decoded from two nets that the synthesized logic
# already has, and it gates the D input of each of the 16 counter flops on
# spares of the five islands nearest to them. No cell is added, moved or
# resized.

# ============================================================================
# Decode at spare_y00_x09
# ============================================================================
# _30971_ is the NAND of take and request_write, and _21220_ is high only
# for word address 0x012. The multiplexer passes the address match while
# the NAND is low and its tied-low input otherwise.
connect spare_y00_x09_mux0/S _30971_
connect spare_y00_x09_mux0/A0 _21220_
connect spare_y00_x09_mux0/X drop_clear_decoded

# The clear reaches 11 gate inputs, more than the fanout limit of 8 allows
# on one net, so each row of islands gets its own sg13g2_buf_8.
connect spare_y00_x09_bigbuf0/A drop_clear_decoded
connect spare_y00_x09_bigbuf0/X drop_clear_south
connect spare_y01_x09_bigbuf0/A drop_clear_decoded
connect spare_y01_x09_bigbuf0/X drop_clear_north

connect spare_y00_x09_inv0/A drop_clear_decoded
connect spare_y00_x09_inv0/Y drop_clear_decoded_n
connect spare_y00_x09_buf0/A drop_clear_decoded_n
connect spare_y00_x09_buf0/X drop_clear_n

# ============================================================================
# Counter bits
# ============================================================================
# Each bit's next state is ANDed with the inverted clear between its
# increment logic and its flop.

# DROP_COUNT bit 9 (count_value[57]), NAND and inverter
cut u_handshake.count_value\[57\]$_DFFE_PN0P_/D
connect spare_y00_x09_nand0/A _01607_
connect spare_y00_x09_nand0/B drop_clear_n
connect spare_y00_x09_nand0/Y drop_count_kept_n_9
connect spare_y00_x09_inv1/A drop_count_kept_n_9
connect spare_y00_x09_inv1/Y drop_count_next_9
connect u_handshake.count_value\[57\]$_DFFE_PN0P_/D drop_count_next_9

# DROP_COUNT bit 8 (count_value[56]), XOR as inverter and AOI
cut u_handshake.count_value\[56\]$_DFFE_PN0P_/D
connect spare_y00_x09_tiehigh0/L_HI spare_high_y00_x09
connect spare_y00_x09_xor0/A _01608_
connect spare_y00_x09_xor0/B spare_high_y00_x09
connect spare_y00_x09_xor0/X drop_count_inverted_8
connect spare_y00_x09_aoi0/A1 drop_count_inverted_8
connect spare_y00_x09_aoi0/A2 drop_count_inverted_8
connect spare_y00_x09_aoi0/B1 drop_clear_south
connect spare_y00_x09_aoi0/Y drop_count_next_8
connect u_handshake.count_value\[56\]$_DFFE_PN0P_/D drop_count_next_8

# DROP_COUNT bit 7 (count_value[55]), multiplexer
cut u_handshake.count_value\[55\]$_DFFE_PN0P_/D
connect spare_y00_x10_mux0/A0 _01609_
connect spare_y00_x10_mux0/S drop_clear_south
connect spare_y00_x10_mux0/X drop_count_next_7
connect u_handshake.count_value\[55\]$_DFFE_PN0P_/D drop_count_next_7

# DROP_COUNT bit 6 (count_value[54]), NAND and inverter
cut u_handshake.count_value\[54\]$_DFFE_PN0P_/D
connect spare_y00_x10_nand0/A _01610_
connect spare_y00_x10_nand0/B drop_clear_n
connect spare_y00_x10_nand0/Y drop_count_kept_n_6
connect spare_y00_x10_inv0/A drop_count_kept_n_6
connect spare_y00_x10_inv0/Y drop_count_next_6
connect u_handshake.count_value\[54\]$_DFFE_PN0P_/D drop_count_next_6

# DROP_COUNT bit 5 (count_value[53]), inverter and NOR
cut u_handshake.count_value\[53\]$_DFFE_PN0P_/D
connect spare_y00_x10_inv1/A _01611_
connect spare_y00_x10_inv1/Y drop_count_inverted_5
connect spare_y00_x10_nor0/A drop_count_inverted_5
connect spare_y00_x10_nor0/B drop_clear_south
connect spare_y00_x10_nor0/Y drop_count_next_5
connect u_handshake.count_value\[53\]$_DFFE_PN0P_/D drop_count_next_5

# DROP_COUNT bit 4 (count_value[52]), XOR as inverter and AOI
cut u_handshake.count_value\[52\]$_DFFE_PN0P_/D
connect spare_y00_x10_tiehigh0/L_HI spare_high_y00_x10
connect spare_y00_x10_xor0/A _01612_
connect spare_y00_x10_xor0/B spare_high_y00_x10
connect spare_y00_x10_xor0/X drop_count_inverted_4
connect spare_y00_x10_aoi0/A1 drop_count_inverted_4
connect spare_y00_x10_aoi0/A2 drop_count_inverted_4
connect spare_y00_x10_aoi0/B1 drop_clear_south
connect spare_y00_x10_aoi0/Y drop_count_next_4
connect u_handshake.count_value\[52\]$_DFFE_PN0P_/D drop_count_next_4

# DROP_COUNT bit 3 (count_value[51]), multiplexer
cut u_handshake.count_value\[51\]$_DFFE_PN0P_/D
connect spare_y01_x09_mux0/A0 _01613_
connect spare_y01_x09_mux0/S drop_clear_north
connect spare_y01_x09_mux0/X drop_count_next_3
connect u_handshake.count_value\[51\]$_DFFE_PN0P_/D drop_count_next_3

# DROP_COUNT bit 2 (count_value[50]), NAND and inverter
cut u_handshake.count_value\[50\]$_DFFE_PN0P_/D
connect spare_y01_x09_nand0/A _01614_
connect spare_y01_x09_nand0/B drop_clear_n
connect spare_y01_x09_nand0/Y drop_count_kept_n_2
connect spare_y01_x09_inv0/A drop_count_kept_n_2
connect spare_y01_x09_inv0/Y drop_count_next_2
connect u_handshake.count_value\[50\]$_DFFE_PN0P_/D drop_count_next_2

# DROP_COUNT bit 1 (count_value[49]), inverter and NOR
cut u_handshake.count_value\[49\]$_DFFE_PN0P_/D
connect spare_y01_x09_inv1/A _01615_
connect spare_y01_x09_inv1/Y drop_count_inverted_1
connect spare_y01_x09_nor0/A drop_count_inverted_1
connect spare_y01_x09_nor0/B drop_clear_north
connect spare_y01_x09_nor0/Y drop_count_next_1
connect u_handshake.count_value\[49\]$_DFFE_PN0P_/D drop_count_next_1

# DROP_COUNT bit 0 (count_value[48]), XOR as inverter and AOI
cut u_handshake.count_value\[48\]$_DFFE_PN0P_/D
connect spare_y01_x09_tiehigh0/L_HI spare_high_y01_x09
connect spare_y01_x09_xor0/A _01616_
connect spare_y01_x09_xor0/B spare_high_y01_x09
connect spare_y01_x09_xor0/X drop_count_inverted_0
connect spare_y01_x09_aoi0/A1 drop_count_inverted_0
connect spare_y01_x09_aoi0/A2 drop_count_inverted_0
connect spare_y01_x09_aoi0/B1 drop_clear_north
connect spare_y01_x09_aoi0/Y drop_count_next_0
connect u_handshake.count_value\[48\]$_DFFE_PN0P_/D drop_count_next_0

# DROP_COUNT bit 13 (count_value[61]), multiplexer
cut u_handshake.count_value\[61\]$_DFFE_PN0P_/D
connect spare_y01_x08_mux0/A0 _01603_
connect spare_y01_x08_mux0/S drop_clear_north
connect spare_y01_x08_mux0/X drop_count_next_13
connect u_handshake.count_value\[61\]$_DFFE_PN0P_/D drop_count_next_13

# DROP_COUNT bit 12 (count_value[60]), NAND and inverter
cut u_handshake.count_value\[60\]$_DFFE_PN0P_/D
connect spare_y01_x08_nand0/A _01604_
connect spare_y01_x08_nand0/B drop_clear_n
connect spare_y01_x08_nand0/Y drop_count_kept_n_12
connect spare_y01_x08_inv0/A drop_count_kept_n_12
connect spare_y01_x08_inv0/Y drop_count_next_12
connect u_handshake.count_value\[60\]$_DFFE_PN0P_/D drop_count_next_12

# DROP_COUNT bit 15 (count_value[63]), inverter and NOR
cut u_handshake.count_value\[63\]$_DFFE_PN0P_/D
connect spare_y01_x08_inv1/A _02736_
connect spare_y01_x08_inv1/Y drop_count_inverted_15
connect spare_y01_x08_nor0/A drop_count_inverted_15
connect spare_y01_x08_nor0/B drop_clear_north
connect spare_y01_x08_nor0/Y drop_count_next_15
connect u_handshake.count_value\[63\]$_DFFE_PN0P_/D drop_count_next_15

# DROP_COUNT bit 14 (count_value[62]), XOR as inverter and AOI
cut u_handshake.count_value\[62\]$_DFFE_PN0P_/D
connect spare_y01_x08_tiehigh0/L_HI spare_high_y01_x08
connect spare_y01_x08_xor0/A _01602_
connect spare_y01_x08_xor0/B spare_high_y01_x08
connect spare_y01_x08_xor0/X drop_count_inverted_14
connect spare_y01_x08_aoi0/A1 drop_count_inverted_14
connect spare_y01_x08_aoi0/A2 drop_count_inverted_14
connect spare_y01_x08_aoi0/B1 drop_clear_north
connect spare_y01_x08_aoi0/Y drop_count_next_14
connect u_handshake.count_value\[62\]$_DFFE_PN0P_/D drop_count_next_14

# DROP_COUNT bit 11 (count_value[59]), multiplexer
cut u_handshake.count_value\[59\]$_DFFE_PN0P_/D
connect spare_y00_x08_mux0/A0 _01605_
connect spare_y00_x08_mux0/S drop_clear_south
connect spare_y00_x08_mux0/X drop_count_next_11
connect u_handshake.count_value\[59\]$_DFFE_PN0P_/D drop_count_next_11

# DROP_COUNT bit 10 (count_value[58]), NAND and inverter
cut u_handshake.count_value\[58\]$_DFFE_PN0P_/D
connect spare_y00_x08_nand0/A _01606_
connect spare_y00_x08_nand0/B drop_clear_n
connect spare_y00_x08_nand0/Y drop_count_kept_n_10
connect spare_y00_x08_inv0/A drop_count_kept_n_10
connect spare_y00_x08_inv0/Y drop_count_next_10
connect u_handshake.count_value\[58\]$_DFFE_PN0P_/D drop_count_next_10
