disconnect _70208_/B2
connect _70208_/B2 spare_c0r0_tie_1
