0cd0d46c34fc0cd0038af48c0c9050d3cfd81ef7f55f9dd5cf43987c7447b201  build/projector_tall/6_final.def
