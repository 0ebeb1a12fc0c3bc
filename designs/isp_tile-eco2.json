{
  "top": "isp_tile",
  "files": [
    "build/eco2/src/rtl/common/isp_clock_gate.sv",
    "build/eco2/src/rtl/tile/isp_tile_window.sv",
    "build/eco2/src/rtl/tile/isp_tile_preadd.sv",
    "build/eco2/src/rtl/tile/isp_tile_compressor.sv",
    "build/eco2/src/rtl/tile/isp_tile_mac.sv",
    "build/eco2/src/rtl/tile/isp_tile_alu.sv",
    "build/eco2/src/rtl/tile/isp_tile_lookup.sv",
    "build/eco2/src/rtl/tile/isp_tile_format.sv",
    "build/eco2/src/rtl/tile/isp_tile_context.sv",
    "build/eco2/src/rtl/tile/isp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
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
      "build/eco2/src/rtl/common/isp_sync.sv",
      "build/eco2/src/rtl/common/isp_sram_256x128.sv",
      "build/eco2/src/rtl/top/isp_cfg_receiver.sv",
      "build/eco2/src/rtl/top/isp_geometry.sv",
      "build/eco2/src/rtl/top/isp_reset_ctrl.sv",
      "build/eco2/src/rtl/top/isp_cfg_decoder.sv",
      "build/eco2/src/rtl/top/isp_crossbar.sv",
      "build/eco2/src/rtl/top/isp_error_registers.sv",
      "build/eco2/src/rtl/top/isp_input_stage.sv",
      "build/eco2/src/rtl/top/isp_linebuf.sv",
      "build/eco2/src/rtl/top/isp_output_stage.sv",
      "build/eco2/src/rtl/top/isp_top.sv",
      "build/eco2/src/model/isp_model_pkg.sv",
      "build/eco2/src/tb/isp_tb_pkg.sv",
      "build/eco2/src/tb/isp_tb.sv"
    ],
    "inc": [
      "build/eco2/src/model",
      "build/eco2/src/tb"
    ],
    "data": [],
    "seconds": 30,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=reset",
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
  "model": "build/eco2/src/model/isp_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/isp_tile.mk",
    "sdc": [
      "constraints/isp_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
