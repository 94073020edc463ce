cf8d79cf76a942f15c545ca4d7fbc3c53a3e0402e5a6a5e59c20fa04d2c8d05e  build/projector/6_final.def
