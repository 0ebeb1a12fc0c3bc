set sdc_mode views
source constraints/isp_top.sdc
