2b0454b23276220ea61efe7fadf9e2d6f942152ea9e1d05d1c3d06adb1dd6809  build/projector/6_final.def
