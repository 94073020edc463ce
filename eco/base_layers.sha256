b90cf7e1f03ecbd024ee95aa21b159193fe0af3be9a84c64f6641b03dceaa731  build/projector/6_final.def
