9070d0285a520bc732e2820598a0fdfd7afa6f552a03f18b22c0a2ad5fdfe151  build/projector_tall/6_final.def
