33d3fa2dd1f8fe869a9e03890f28ceeadd24ad6b3187d00f2a906623055de010  build/projector/6_final.def
