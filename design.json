{
  "top": "isp_top",
  "files": [
    "rtl/common/isp_clock_gate.sv",
    "rtl/common/isp_sync.sv",
    "rtl/common/isp_sram_256x128.sv",
    "rtl/tile/isp_tile_window.sv",
    "rtl/tile/isp_tile_preadd.sv",
    "rtl/tile/isp_tile_compressor.sv",
    "rtl/tile/isp_tile_mac.sv",
    "rtl/tile/isp_tile_alu.sv",
    "rtl/tile/isp_tile_lookup.sv",
    "rtl/tile/isp_tile_format.sv",
    "rtl/tile/isp_tile_context.sv",
    "rtl/tile/isp_tile.sv",
    "rtl/top/isp_cfg_receiver.sv",
    "rtl/top/isp_geometry.sv",
    "rtl/top/isp_reset_ctrl.sv",
    "rtl/top/isp_cfg_decoder.sv",
    "rtl/top/isp_crossbar.sv",
    "rtl/top/isp_error_registers.sv",
    "rtl/top/isp_input_stage.sv",
    "rtl/top/isp_linebuf.sv",
    "rtl/top/isp_output_stage.sv",
    "rtl/top/isp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "isp_tb",
    "files": [
      "model/isp_model_pkg.sv",
      "tb/isp_tb_pkg.sv",
      "tb/isp_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset,tile_high_registers,refusal_flag,scan_reset",
      "+test=frames",
      "+test=framing,geometry",
      "+test=borders",
      "+test=backpressure",
      "+test=chain",
      "+test=binding",
      "+test=alu,step,reserved",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/isp_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "isp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isp_top.mk",
    "sdc": [
      "constraints/isp_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
