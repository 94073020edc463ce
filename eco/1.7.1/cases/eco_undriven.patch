create_net eco_skipped
disconnect _70208_/B2
connect _70208_/B2 eco_skipped
disconnect spare_c0r0_bufx4_0/A
connect spare_c0r0_bufx4_0/Y eco_skipped
