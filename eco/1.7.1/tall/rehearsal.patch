# LANE 1 BANK 2 PIPE REGISTER, SPARE BUFFER OF GROUP C2R3
create_net eco_voxel_buffered
disconnect u_lane1.u_bank2.m2_voxel\[10\]$_DFF_P_/D
connect u_lane1.u_bank2.m2_voxel\[10\]$_DFF_P_/D eco_voxel_buffered
disconnect spare_c2r3_bufx4_0/A
connect spare_c2r3_bufx4_0/A _41290_
connect spare_c2r3_bufx4_0/Y eco_voxel_buffered

# LANE 0 MULTIPLIER ROW SUM, SPARE INVERTER PAIR OF GROUP C2R4
create_net eco_sum_inverted
create_net eco_sum_restored
disconnect u_lane0.u_bank3.u_mul.sum_row\[0\]$_DFF_P_/D
connect u_lane0.u_bank3.u_mul.sum_row\[0\]$_DFF_P_/D eco_sum_restored
disconnect spare_c2r4_invx2_0/A
connect spare_c2r4_invx2_0/A _18575_
connect spare_c2r4_invx2_0/Y eco_sum_inverted
disconnect spare_c2r4_invx2_1/A
connect spare_c2r4_invx2_1/A eco_sum_inverted
connect spare_c2r4_invx2_1/Y eco_sum_restored

# SOUTH PORT RAY_TDATA, SPARE BUFFER OF GROUP C0R1
create_net eco_ray_buffered
disconnect _70208_/B2
connect _70208_/B2 eco_ray_buffered
disconnect spare_c0r1_bufx4_0/A
connect spare_c0r1_bufx4_0/A net173
connect spare_c0r1_bufx4_0/Y eco_ray_buffered

# EAST PORT BRICK_IN_TVALID, SPARE BUFFER OF GROUP C3R2
create_net eco_valid_buffered
disconnect _71447_/B
connect _71447_/B eco_valid_buffered
disconnect spare_c3r2_bufx4_0/A
connect spare_c3r2_bufx4_0/A net130
connect spare_c3r2_bufx4_0/Y eco_valid_buffered
