# ============================================================================
# drop_clear_base.eco  DROP_COUNT clear on spares, base revision
# ============================================================================
# Applied to the base's routed database of release 1.1. The clear is the
# taken write decoded from two nets that the synthesized logic already has,
# and it gates the D input of each of the 16 counter flops on spares of the
# five islands nearest to them. No cell is added, moved or resized.

# ============================================================================
# Decode at spare_y00_x09
# ============================================================================
# _28245_ is the NAND of take and request_write, and _19190_ is low only
# for word address 0x012, so the NOR is high in the cycle the write is taken.
connect spare_y00_x09_nor0/A _28245_
connect spare_y00_x09_nor0/B _19190_
connect spare_y00_x09_nor0/Y drop_clear_decoded

# The clear reaches 12 gate inputs, more than the fanout limit of 8 allows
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

# DROP_COUNT bit 9 (count_value[57]), multiplexer
cut u_handshake.count_value\[57\]$_DFFE_PN0P_/D
connect spare_y00_x09_mux0/A0 _01515_
connect spare_y00_x09_mux0/S drop_clear_south
connect spare_y00_x09_mux0/X drop_count_next_9
connect u_handshake.count_value\[57\]$_DFFE_PN0P_/D drop_count_next_9

# DROP_COUNT bit 8 (count_value[56]), NAND and inverter
cut u_handshake.count_value\[56\]$_DFFE_PN0P_/D
connect spare_y00_x09_nand0/A _01516_
connect spare_y00_x09_nand0/B drop_clear_n
connect spare_y00_x09_nand0/Y drop_count_kept_n_8
connect spare_y00_x09_inv1/A drop_count_kept_n_8
connect spare_y00_x09_inv1/Y drop_count_next_8
connect u_handshake.count_value\[56\]$_DFFE_PN0P_/D drop_count_next_8

# DROP_COUNT bit 7 (count_value[55]), XOR as inverter and AOI
cut u_handshake.count_value\[55\]$_DFFE_PN0P_/D
connect spare_y00_x09_tiehigh0/L_HI spare_high_y00_x09
connect spare_y00_x09_xor0/A _01517_
connect spare_y00_x09_xor0/B spare_high_y00_x09
connect spare_y00_x09_xor0/X drop_count_inverted_7
connect spare_y00_x09_aoi0/A1 drop_count_inverted_7
connect spare_y00_x09_aoi0/A2 drop_count_inverted_7
connect spare_y00_x09_aoi0/B1 drop_clear_south
connect spare_y00_x09_aoi0/Y drop_count_next_7
connect u_handshake.count_value\[55\]$_DFFE_PN0P_/D drop_count_next_7

# DROP_COUNT bit 13 (count_value[61]), multiplexer
cut u_handshake.count_value\[61\]$_DFFE_PN0P_/D
connect spare_y00_x10_mux0/A0 _01511_
connect spare_y00_x10_mux0/S drop_clear_south
connect spare_y00_x10_mux0/X drop_count_next_13
connect u_handshake.count_value\[61\]$_DFFE_PN0P_/D drop_count_next_13

# DROP_COUNT bit 12 (count_value[60]), NAND and inverter
cut u_handshake.count_value\[60\]$_DFFE_PN0P_/D
connect spare_y00_x10_nand0/A _01512_
connect spare_y00_x10_nand0/B drop_clear_n
connect spare_y00_x10_nand0/Y drop_count_kept_n_12
connect spare_y00_x10_inv0/A drop_count_kept_n_12
connect spare_y00_x10_inv0/Y drop_count_next_12
connect u_handshake.count_value\[60\]$_DFFE_PN0P_/D drop_count_next_12

# DROP_COUNT bit 11 (count_value[59]), inverter and NOR
cut u_handshake.count_value\[59\]$_DFFE_PN0P_/D
connect spare_y00_x10_inv1/A _01513_
connect spare_y00_x10_inv1/Y drop_count_inverted_11
connect spare_y00_x10_nor0/A drop_count_inverted_11
connect spare_y00_x10_nor0/B drop_clear_south
connect spare_y00_x10_nor0/Y drop_count_next_11
connect u_handshake.count_value\[59\]$_DFFE_PN0P_/D drop_count_next_11

# DROP_COUNT bit 10 (count_value[58]), XOR as inverter and AOI
cut u_handshake.count_value\[58\]$_DFFE_PN0P_/D
connect spare_y00_x10_tiehigh0/L_HI spare_high_y00_x10
connect spare_y00_x10_xor0/A _01514_
connect spare_y00_x10_xor0/B spare_high_y00_x10
connect spare_y00_x10_xor0/X drop_count_inverted_10
connect spare_y00_x10_aoi0/A1 drop_count_inverted_10
connect spare_y00_x10_aoi0/A2 drop_count_inverted_10
connect spare_y00_x10_aoi0/B1 drop_clear_south
connect spare_y00_x10_aoi0/Y drop_count_next_10
connect u_handshake.count_value\[58\]$_DFFE_PN0P_/D drop_count_next_10

# DROP_COUNT bit 14 (count_value[62]), multiplexer
cut u_handshake.count_value\[62\]$_DFFE_PN0P_/D
connect spare_y01_x09_mux0/A0 _01510_
connect spare_y01_x09_mux0/S drop_clear_north
connect spare_y01_x09_mux0/X drop_count_next_14
connect u_handshake.count_value\[62\]$_DFFE_PN0P_/D drop_count_next_14

# DROP_COUNT bit 0 (count_value[48]), NAND and inverter
cut u_handshake.count_value\[48\]$_DFFE_PN0P_/D
connect spare_y01_x09_nand0/A _01524_
connect spare_y01_x09_nand0/B drop_clear_n
connect spare_y01_x09_nand0/Y drop_count_kept_n_0
connect spare_y01_x09_inv0/A drop_count_kept_n_0
connect spare_y01_x09_inv0/Y drop_count_next_0
connect u_handshake.count_value\[48\]$_DFFE_PN0P_/D drop_count_next_0

# DROP_COUNT bit 1 (count_value[49]), inverter and NOR
cut u_handshake.count_value\[49\]$_DFFE_PN0P_/D
connect spare_y01_x09_inv1/A _01523_
connect spare_y01_x09_inv1/Y drop_count_inverted_1
connect spare_y01_x09_nor0/A drop_count_inverted_1
connect spare_y01_x09_nor0/B drop_clear_north
connect spare_y01_x09_nor0/Y drop_count_next_1
connect u_handshake.count_value\[49\]$_DFFE_PN0P_/D drop_count_next_1

# DROP_COUNT bit 15 (count_value[63]), XOR as inverter and AOI
cut u_handshake.count_value\[63\]$_DFFE_PN0P_/D
connect spare_y01_x09_tiehigh0/L_HI spare_high_y01_x09
connect spare_y01_x09_xor0/A _02597_
connect spare_y01_x09_xor0/B spare_high_y01_x09
connect spare_y01_x09_xor0/X drop_count_inverted_15
connect spare_y01_x09_aoi0/A1 drop_count_inverted_15
connect spare_y01_x09_aoi0/A2 drop_count_inverted_15
connect spare_y01_x09_aoi0/B1 drop_clear_north
connect spare_y01_x09_aoi0/Y drop_count_next_15
connect u_handshake.count_value\[63\]$_DFFE_PN0P_/D drop_count_next_15

# DROP_COUNT bit 3 (count_value[51]), multiplexer
cut u_handshake.count_value\[51\]$_DFFE_PN0P_/D
connect spare_y01_x08_mux0/A0 _01521_
connect spare_y01_x08_mux0/S drop_clear_north
connect spare_y01_x08_mux0/X drop_count_next_3
connect u_handshake.count_value\[51\]$_DFFE_PN0P_/D drop_count_next_3

# DROP_COUNT bit 5 (count_value[53]), NAND and inverter
cut u_handshake.count_value\[53\]$_DFFE_PN0P_/D
connect spare_y01_x08_nand0/A _01519_
connect spare_y01_x08_nand0/B drop_clear_n
connect spare_y01_x08_nand0/Y drop_count_kept_n_5
connect spare_y01_x08_inv0/A drop_count_kept_n_5
connect spare_y01_x08_inv0/Y drop_count_next_5
connect u_handshake.count_value\[53\]$_DFFE_PN0P_/D drop_count_next_5

# DROP_COUNT bit 2 (count_value[50]), inverter and NOR
cut u_handshake.count_value\[50\]$_DFFE_PN0P_/D
connect spare_y01_x08_inv1/A _01522_
connect spare_y01_x08_inv1/Y drop_count_inverted_2
connect spare_y01_x08_nor0/A drop_count_inverted_2
connect spare_y01_x08_nor0/B drop_clear_north
connect spare_y01_x08_nor0/Y drop_count_next_2
connect u_handshake.count_value\[50\]$_DFFE_PN0P_/D drop_count_next_2

# DROP_COUNT bit 4 (count_value[52]), XOR as inverter and AOI
cut u_handshake.count_value\[52\]$_DFFE_PN0P_/D
connect spare_y01_x08_tiehigh0/L_HI spare_high_y01_x08
connect spare_y01_x08_xor0/A _01520_
connect spare_y01_x08_xor0/B spare_high_y01_x08
connect spare_y01_x08_xor0/X drop_count_inverted_4
connect spare_y01_x08_aoi0/A1 drop_count_inverted_4
connect spare_y01_x08_aoi0/A2 drop_count_inverted_4
connect spare_y01_x08_aoi0/B1 drop_clear_north
connect spare_y01_x08_aoi0/Y drop_count_next_4
connect u_handshake.count_value\[52\]$_DFFE_PN0P_/D drop_count_next_4

# DROP_COUNT bit 6 (count_value[54]), multiplexer
cut u_handshake.count_value\[54\]$_DFFE_PN0P_/D
connect spare_y00_x11_mux0/A0 _01518_
connect spare_y00_x11_mux0/S drop_clear_south
connect spare_y00_x11_mux0/X drop_count_next_6
connect u_handshake.count_value\[54\]$_DFFE_PN0P_/D drop_count_next_6
