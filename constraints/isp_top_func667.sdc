set clock_period 667
source constraints/isp_top_func.sdc
