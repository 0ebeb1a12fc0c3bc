# Spares in use in release 1.3 (ECO 2), as the patch plan gives them
isp_tile spare_06_oai22_0
isp_tile spare_06_inv_0
isp_tile spare_06_nor2_0
isp_top spare_24_ao22_0
isp_top spare_24_aoi22_0
