a8c4d0988f90d8b83c553b02e683148dd80796c40e36393929616d7e35bc160d  build/isp_tile/pnr/6_final.def
267347f2c56b68d1cac97aa80c81a1308b2e1a62d3370d2a9ecfd042b84a9340  build/isp_top/pnr/6_final.def
