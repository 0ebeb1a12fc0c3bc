18c6ae947f4f844ffaa6668b45f95b7fe28188c8b339b25c56f0426de4fc8be8  build/isp_tile/pnr/6_final.def
4a1a6f287504431bb6b028dc367a0d2a02d58745ecd2afe414b5529257651048  build/isp_top/pnr/6_final.def
