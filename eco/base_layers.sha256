b0f15fea2e5eb054e6cfbaace413ffef0d567dad41480918f8831eb5aa959d9c  build/projector/6_final.def
