# ERRORS BIT 3, SATURATED
# Each bank's clamp flag is a spare flop beside the bank pipe, behind its group's clock gate.
# The flag loads the bank's clamped write (W's enable, the overflow and no brick write, from
# nets of the base that carry them), and its gate opens for that write, the reset or a clear
# of bit 3. The clear and the reset come as one net from the register port, where the flags'
# OR joins bit 3 of the ERRORS read.
create_net eco_reset_or_clear

# LANE 0 BANK 0, GROUP C2R2
create_net eco_l0b0_no_or
create_net eco_l0b0_clamp
disconnect spare_c2r2_invx2_0/A
connect spare_c2r2_invx2_0/A net5447
connect spare_c2r2_invx2_0/Y eco_l0b0_no_or
disconnect spare_c2r2_oa21x2_0/A1
connect spare_c2r2_oa21x2_0/A1 net4723
disconnect spare_c2r2_oa21x2_0/A2
connect spare_c2r2_oa21x2_0/A2 eco_l0b0_no_or
disconnect spare_c2r2_oa21x2_0/B
connect spare_c2r2_oa21x2_0/B _12829_
connect spare_c2r2_oa21x2_0/Y eco_l0b0_clamp
create_net eco_l0b0_clamped
create_net eco_l0b0_enable
disconnect spare_c2r2_and2x2_0/A
connect spare_c2r2_and2x2_0/A _12857_
disconnect spare_c2r2_and2x2_0/B
connect spare_c2r2_and2x2_0/B eco_l0b0_clamp
connect spare_c2r2_and2x2_0/Y eco_l0b0_clamped
disconnect spare_c2r2_sdfhx1_0/D
connect spare_c2r2_sdfhx1_0/D eco_l0b0_clamped
disconnect spare_c2r2_ao21x1_0/A1
connect spare_c2r2_ao21x1_0/A1 _12857_
disconnect spare_c2r2_ao21x1_0/A2
connect spare_c2r2_ao21x1_0/A2 eco_l0b0_clamp
disconnect spare_c2r2_ao21x1_0/B
connect spare_c2r2_ao21x1_0/B eco_reset_or_clear
connect spare_c2r2_ao21x1_0/Y eco_l0b0_enable
disconnect spare_c2r2_icgx1_0/ENA
connect spare_c2r2_icgx1_0/ENA eco_l0b0_enable

# LANE 1 BANK 0, GROUP C2R3
create_net eco_l1b0_no_or
create_net eco_l1b0_clamp
disconnect spare_c2r3_invx2_0/A
connect spare_c2r3_invx2_0/A _35552_
connect spare_c2r3_invx2_0/Y eco_l1b0_no_or
disconnect spare_c2r3_oa21x2_0/A1
connect spare_c2r3_oa21x2_0/A1 _35554_
disconnect spare_c2r3_oa21x2_0/A2
connect spare_c2r3_oa21x2_0/A2 eco_l1b0_no_or
disconnect spare_c2r3_oa21x2_0/B
connect spare_c2r3_oa21x2_0/B net2783
connect spare_c2r3_oa21x2_0/Y eco_l1b0_clamp
create_net eco_l1b0_clamped
create_net eco_l1b0_enable
disconnect spare_c2r3_and2x2_0/A
connect spare_c2r3_and2x2_0/A _12909_
disconnect spare_c2r3_and2x2_0/B
connect spare_c2r3_and2x2_0/B eco_l1b0_clamp
connect spare_c2r3_and2x2_0/Y eco_l1b0_clamped
disconnect spare_c2r3_sdfhx1_0/D
connect spare_c2r3_sdfhx1_0/D eco_l1b0_clamped
disconnect spare_c2r3_ao21x1_0/A1
connect spare_c2r3_ao21x1_0/A1 _12909_
disconnect spare_c2r3_ao21x1_0/A2
connect spare_c2r3_ao21x1_0/A2 eco_l1b0_clamp
disconnect spare_c2r3_ao21x1_0/B
connect spare_c2r3_ao21x1_0/B eco_reset_or_clear
connect spare_c2r3_ao21x1_0/Y eco_l1b0_enable
disconnect spare_c2r3_icgx1_0/ENA
connect spare_c2r3_icgx1_0/ENA eco_l1b0_enable

# LANE 0 BANK 1, OVERFLOW GATES OF GROUP C4R1, FLAG IN GROUP C4R0
create_net eco_l0b1_no_or
create_net eco_l0b1_clamp
disconnect spare_c4r1_invx2_0/A
connect spare_c4r1_invx2_0/A _33439_
connect spare_c4r1_invx2_0/Y eco_l0b1_no_or
disconnect spare_c4r1_oa21x2_0/A1
connect spare_c4r1_oa21x2_0/A1 net8617
disconnect spare_c4r1_oa21x2_0/A2
connect spare_c4r1_oa21x2_0/A2 eco_l0b1_no_or
disconnect spare_c4r1_oa21x2_0/B
connect spare_c4r1_oa21x2_0/B _12830_
connect spare_c4r1_oa21x2_0/Y eco_l0b1_clamp
create_net eco_l0b1_clamped
create_net eco_l0b1_enable
disconnect spare_c4r0_and2x2_0/A
connect spare_c4r0_and2x2_0/A _12831_
disconnect spare_c4r0_and2x2_0/B
connect spare_c4r0_and2x2_0/B eco_l0b1_clamp
connect spare_c4r0_and2x2_0/Y eco_l0b1_clamped
disconnect spare_c4r0_sdfhx1_0/D
connect spare_c4r0_sdfhx1_0/D eco_l0b1_clamped
disconnect spare_c4r0_ao21x1_0/A1
connect spare_c4r0_ao21x1_0/A1 _12831_
disconnect spare_c4r0_ao21x1_0/A2
connect spare_c4r0_ao21x1_0/A2 eco_l0b1_clamp
disconnect spare_c4r0_ao21x1_0/B
connect spare_c4r0_ao21x1_0/B eco_reset_or_clear
connect spare_c4r0_ao21x1_0/Y eco_l0b1_enable
disconnect spare_c4r0_icgx1_0/ENA
connect spare_c4r0_icgx1_0/ENA eco_l0b1_enable

# LANE 1 BANK 1, OVERFLOW GATES OF GROUP C4R2, FLAG IN GROUP C4R1
create_net eco_l1b1_no_or
create_net eco_l1b1_clamp
disconnect spare_c4r2_invx2_0/A
connect spare_c4r2_invx2_0/A _34873_
connect spare_c4r2_invx2_0/Y eco_l1b1_no_or
disconnect spare_c4r2_oa21x2_0/A1
connect spare_c4r2_oa21x2_0/A1 net4725
disconnect spare_c4r2_oa21x2_0/A2
connect spare_c4r2_oa21x2_0/A2 eco_l1b1_no_or
disconnect spare_c4r2_oa21x2_0/B
connect spare_c4r2_oa21x2_0/B net2782
connect spare_c4r2_oa21x2_0/Y eco_l1b1_clamp
create_net eco_l1b1_clamped
create_net eco_l1b1_enable
disconnect spare_c4r1_and2x2_0/A
connect spare_c4r1_and2x2_0/A _12881_
disconnect spare_c4r1_and2x2_0/B
connect spare_c4r1_and2x2_0/B eco_l1b1_clamp
connect spare_c4r1_and2x2_0/Y eco_l1b1_clamped
disconnect spare_c4r1_sdfhx1_0/D
connect spare_c4r1_sdfhx1_0/D eco_l1b1_clamped
disconnect spare_c4r1_ao21x1_0/A1
connect spare_c4r1_ao21x1_0/A1 _12881_
disconnect spare_c4r1_ao21x1_0/A2
connect spare_c4r1_ao21x1_0/A2 eco_l1b1_clamp
disconnect spare_c4r1_ao21x1_0/B
connect spare_c4r1_ao21x1_0/B eco_reset_or_clear
connect spare_c4r1_ao21x1_0/Y eco_l1b1_enable
disconnect spare_c4r1_icgx1_0/ENA
connect spare_c4r1_icgx1_0/ENA eco_l1b1_enable

# LANE 1 BANK 2, GROUP C4R2
create_net eco_l1b2_clamp
disconnect spare_c4r2_nor2x1_0/A
connect spare_c4r2_nor2x1_0/A net2777
disconnect spare_c4r2_nor2x1_0/B
connect spare_c4r2_nor2x1_0/B _35217_
connect spare_c4r2_nor2x1_0/Y eco_l1b2_clamp
create_net eco_l1b2_clamped
create_net eco_l1b2_enable
disconnect spare_c4r2_and2x2_0/A
connect spare_c4r2_and2x2_0/A _12893_
disconnect spare_c4r2_and2x2_0/B
connect spare_c4r2_and2x2_0/B eco_l1b2_clamp
connect spare_c4r2_and2x2_0/Y eco_l1b2_clamped
disconnect spare_c4r2_sdfhx1_0/D
connect spare_c4r2_sdfhx1_0/D eco_l1b2_clamped
disconnect spare_c4r2_ao21x1_0/A1
connect spare_c4r2_ao21x1_0/A1 _12893_
disconnect spare_c4r2_ao21x1_0/A2
connect spare_c4r2_ao21x1_0/A2 eco_l1b2_clamp
disconnect spare_c4r2_ao21x1_0/B
connect spare_c4r2_ao21x1_0/B eco_reset_or_clear
connect spare_c4r2_ao21x1_0/Y eco_l1b2_enable
disconnect spare_c4r2_icgx1_0/ENA
connect spare_c4r2_icgx1_0/ENA eco_l1b2_enable

# LANE 0 BANK 2, OVERFLOW GATES OF GROUP C4R2, FLAG IN GROUP C4R3
create_net eco_l0b2_clamp
disconnect spare_c4r2_nor2x1_1/A
connect spare_c4r2_nor2x1_1/A net2715
disconnect spare_c4r2_nor2x1_1/B
connect spare_c4r2_nor2x1_1/B _33775_
connect spare_c4r2_nor2x1_1/Y eco_l0b2_clamp
create_net eco_l0b2_clamped
create_net eco_l0b2_enable
disconnect spare_c4r3_and2x2_0/A
connect spare_c4r3_and2x2_0/A _12843_
disconnect spare_c4r3_and2x2_0/B
connect spare_c4r3_and2x2_0/B eco_l0b2_clamp
connect spare_c4r3_and2x2_0/Y eco_l0b2_clamped
disconnect spare_c4r3_sdfhx1_0/D
connect spare_c4r3_sdfhx1_0/D eco_l0b2_clamped
disconnect spare_c4r3_ao21x1_0/A1
connect spare_c4r3_ao21x1_0/A1 _12843_
disconnect spare_c4r3_ao21x1_0/A2
connect spare_c4r3_ao21x1_0/A2 eco_l0b2_clamp
disconnect spare_c4r3_ao21x1_0/B
connect spare_c4r3_ao21x1_0/B eco_reset_or_clear
connect spare_c4r3_ao21x1_0/Y eco_l0b2_enable
disconnect spare_c4r3_icgx1_0/ENA
connect spare_c4r3_icgx1_0/ENA eco_l0b2_enable

# LANE 0 BANK 3, GROUP C5R1
create_net eco_l0b3_clamp
disconnect spare_c5r1_nor2x1_0/A
connect spare_c5r1_nor2x1_0/A net2723
disconnect spare_c5r1_nor2x1_0/B
connect spare_c5r1_nor2x1_0/B _33073_
connect spare_c5r1_nor2x1_0/Y eco_l0b3_clamp
create_net eco_l0b3_clamped
create_net eco_l0b3_enable
disconnect spare_c5r1_and2x2_0/A
connect spare_c5r1_and2x2_0/A _12805_
disconnect spare_c5r1_and2x2_0/B
connect spare_c5r1_and2x2_0/B eco_l0b3_clamp
connect spare_c5r1_and2x2_0/Y eco_l0b3_clamped
disconnect spare_c5r1_sdfhx1_0/D
connect spare_c5r1_sdfhx1_0/D eco_l0b3_clamped
disconnect spare_c5r1_ao21x1_0/A1
connect spare_c5r1_ao21x1_0/A1 _12805_
disconnect spare_c5r1_ao21x1_0/A2
connect spare_c5r1_ao21x1_0/A2 eco_l0b3_clamp
disconnect spare_c5r1_ao21x1_0/B
connect spare_c5r1_ao21x1_0/B eco_reset_or_clear
connect spare_c5r1_ao21x1_0/Y eco_l0b3_enable
disconnect spare_c5r1_icgx1_0/ENA
connect spare_c5r1_icgx1_0/ENA eco_l0b3_enable

# LANE 1 BANK 3, GROUP C5R2
create_net eco_l1b3_clamp
disconnect spare_c5r2_nor2x1_0/A
connect spare_c5r2_nor2x1_0/A _34365_
disconnect spare_c5r2_nor2x1_0/B
connect spare_c5r2_nor2x1_0/B _34524_
connect spare_c5r2_nor2x1_0/Y eco_l1b3_clamp
create_net eco_l1b3_clamped
create_net eco_l1b3_enable
disconnect spare_c5r2_and2x2_0/A
connect spare_c5r2_and2x2_0/A _12864_
disconnect spare_c5r2_and2x2_0/B
connect spare_c5r2_and2x2_0/B eco_l1b3_clamp
connect spare_c5r2_and2x2_0/Y eco_l1b3_clamped
disconnect spare_c5r2_sdfhx1_0/D
connect spare_c5r2_sdfhx1_0/D eco_l1b3_clamped
disconnect spare_c5r2_ao21x1_0/A1
connect spare_c5r2_ao21x1_0/A1 _12864_
disconnect spare_c5r2_ao21x1_0/A2
connect spare_c5r2_ao21x1_0/A2 eco_l1b3_clamp
disconnect spare_c5r2_ao21x1_0/B
connect spare_c5r2_ao21x1_0/B eco_reset_or_clear
connect spare_c5r2_ao21x1_0/Y eco_l1b3_enable
disconnect spare_c5r2_icgx1_0/ENA
connect spare_c5r2_icgx1_0/ENA eco_l1b3_enable

# OR OF THE FLAGS
# Pairs of flag outputs, which are inverted, give positive ORs, quads negative ones, and the
# last NAND gives the OR of all eight, buffered for the run to the register port.
create_net eco_set_l0b0_l1b0
create_net eco_set_l0b1_l1b1
create_net eco_set_l1b2_l0b2
create_net eco_set_l0b3_l1b3
create_net eco_set_west_n
create_net eco_set_east_n
create_net eco_saturated_local
create_net eco_saturated
disconnect spare_c2r2_nand2x1_0/A
connect spare_c2r2_nand2x1_0/A spare_c2r2_sdfhx1_0_scan
disconnect spare_c2r2_nand2x1_0/B
connect spare_c2r2_nand2x1_0/B spare_c2r3_sdfhx1_0_scan
connect spare_c2r2_nand2x1_0/Y eco_set_l0b0_l1b0
disconnect spare_c4r1_nand2x1_0/A
connect spare_c4r1_nand2x1_0/A spare_c4r0_sdfhx1_0_scan
disconnect spare_c4r1_nand2x1_0/B
connect spare_c4r1_nand2x1_0/B spare_c4r1_sdfhx1_0_scan
connect spare_c4r1_nand2x1_0/Y eco_set_l0b1_l1b1
disconnect spare_c4r2_nand2x1_0/A
connect spare_c4r2_nand2x1_0/A spare_c4r2_sdfhx1_0_scan
disconnect spare_c4r2_nand2x1_0/B
connect spare_c4r2_nand2x1_0/B spare_c4r3_sdfhx1_0_scan
connect spare_c4r2_nand2x1_0/Y eco_set_l1b2_l0b2
disconnect spare_c5r2_nand2x1_0/A
connect spare_c5r2_nand2x1_0/A spare_c5r1_sdfhx1_0_scan
disconnect spare_c5r2_nand2x1_0/B
connect spare_c5r2_nand2x1_0/B spare_c5r2_sdfhx1_0_scan
connect spare_c5r2_nand2x1_0/Y eco_set_l0b3_l1b3
disconnect spare_c3r1_nor2x1_0/A
connect spare_c3r1_nor2x1_0/A eco_set_l0b0_l1b0
disconnect spare_c3r1_nor2x1_0/B
connect spare_c3r1_nor2x1_0/B eco_set_l0b1_l1b1
connect spare_c3r1_nor2x1_0/Y eco_set_west_n
disconnect spare_c4r2_nor2x1_2/A
connect spare_c4r2_nor2x1_2/A eco_set_l1b2_l0b2
disconnect spare_c4r2_nor2x1_2/B
connect spare_c4r2_nor2x1_2/B eco_set_l0b3_l1b3
connect spare_c4r2_nor2x1_2/Y eco_set_east_n
disconnect spare_c3r1_nand2x1_0/A
connect spare_c3r1_nand2x1_0/A eco_set_west_n
disconnect spare_c3r1_nand2x1_0/B
connect spare_c3r1_nand2x1_0/B eco_set_east_n
connect spare_c3r1_nand2x1_0/Y eco_saturated_local
disconnect spare_c3r1_bufx4_0/A
connect spare_c3r1_bufx4_0/A eco_saturated_local
connect spare_c3r1_bufx4_0/Y eco_saturated

# REGISTER PORT, GROUP C0R0, AND THE RESET OR CLEAR IN GROUP C2R3
# A write of 1 to bit 3, or the reset, opens the flags' gates. The reset is taken from its
# synchronizer's output beside group c2r3, ahead of the reset tree. Bit 3 of the read data is 0
# at address 0x1C in the base, so the flags' OR joins it by an OR.
create_net eco_clear
create_net eco_reset_or_clear_local
create_net eco_read_data_3
disconnect spare_c0r0_nor2x1_0/A
connect spare_c0r0_nor2x1_0/A _13352_
disconnect spare_c0r0_nor2x1_0/B
connect spare_c0r0_nor2x1_0/B _00167_
connect spare_c0r0_nor2x1_0/Y eco_clear
disconnect spare_c2r3_or2x2_0/A
connect spare_c2r3_or2x2_0/A _11020_
disconnect spare_c2r3_or2x2_0/B
connect spare_c2r3_or2x2_0/B eco_clear
connect spare_c2r3_or2x2_0/Y eco_reset_or_clear_local
disconnect spare_c2r3_bufx8_0/A
connect spare_c2r3_bufx8_0/A eco_reset_or_clear_local
connect spare_c2r3_bufx8_0/Y eco_reset_or_clear
disconnect spare_c0r0_ao21x1_0/A1
connect spare_c0r0_ao21x1_0/A1 _13183_
disconnect spare_c0r0_ao21x1_0/A2
connect spare_c0r0_ao21x1_0/A2 eco_saturated
disconnect spare_c0r0_ao21x1_0/B
connect spare_c0r0_ao21x1_0/B _13235_
connect spare_c0r0_ao21x1_0/Y eco_read_data_3
disconnect u_cfg_port.read_data\[3\]$_DFF_P_/D
connect u_cfg_port.read_data\[3\]$_DFF_P_/D eco_read_data_3
