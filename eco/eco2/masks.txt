# Masks that ECO 2 draws again, by level, as the patch plan gives them; the top's
# include the tile's, whose layout it places
isp_tile M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
isp_top M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
