set clock_period 667
source constraints/isp_tile_func.sdc
