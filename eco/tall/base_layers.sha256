af9ea949e2caa733995874585c5c5a22a5ef62998e37ec9a3d6847d541ea41f8  build/projector_tall/6_final.def
