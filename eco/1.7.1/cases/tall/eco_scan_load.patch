# LANE 0 BANK 0 VOXEL REGISTER, WHOSE QN ALSO FEEDS THE NEXT SI: A SPARE BUFFER FOR ITS ONE LOAD
create_net eco_voxel_buffered
disconnect _64968_/C1
connect _64968_/C1 eco_voxel_buffered
disconnect spare_c1r3_bufx4_0/A
connect spare_c1r3_bufx4_0/A _05636_
connect spare_c1r3_bufx4_0/Y eco_voxel_buffered

# SPARE FLOP OF GROUP C1R3 ON THE BUFFERED BIT, ITS GATE ON THE LANE 0 STAGE 5 ENABLE
disconnect spare_c1r3_sdfhx1_0/D
connect spare_c1r3_sdfhx1_0/D eco_voxel_buffered
disconnect spare_c1r3_icgx1_0/ENA
connect spare_c1r3_icgx1_0/ENA _14589_

# ITS QN, ALSO A SCAN LINK, READ BY A SPARE INVERTER
disconnect spare_c1r3_invx2_0/A
connect spare_c1r3_invx2_0/A spare_c1r3_sdfhx1_0_scan
