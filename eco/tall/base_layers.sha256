83d33a473394f80daec2806c9035663eeac1aceb23d75d902ef0dd754a3c2e14  build/projector_tall/6_final.def
