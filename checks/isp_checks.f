model/isp_model_pkg.sv
tb/isp_tb_pkg.sv
tb/isp_tb.sv
checks/isp_tile_checks.sv
checks/isp_top_checks.sv
