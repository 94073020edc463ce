847d5389f3952e3170e3d6890c0209871928385320b56d503956c7607cba2045  build/projector_tall/6_final.def
