{
  "top": "agraffe_g2d",
  "files": [
    "rtl/g2d_pkg.sv",
    "rtl/agraffe_g2d.sv",
    "rtl/g2d_axis_skid.sv",
    "rtl/g2d_clock_gate.sv",
    "rtl/g2d_cmd_cdc.sv",
    "rtl/g2d_encode.sv",
    "rtl/g2d_encode_record.sv",
    "rtl/g2d_encode_window.sv",
    "rtl/g2d_hdr_fifo.sv",
    "rtl/g2d_lane.sv",
    "rtl/g2d_regs.sv",
    "rtl/g2d_reset_sync.sv",
    "rtl/g2d_revision.sv",
    "rtl/g2d_seq.sv",
    "rtl/g2d_sram_256x128.sv",
    "rtl/g2d_sram_256x32.sv",
    "rtl/g2d_src_fetch.sv",
    "rtl/g2d_sync.sv",
    "rtl/g2d_unpack.sv",
    "rtl/g2d_unpack_decode.sv",
    "rtl/g2d_unpack_place.sv",
    "rtl/g2d_unpack_window.sv",
    "rtl/g2d_unpack_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agraffe_g2d_tb",
    "files": [
      "tb/tb_stream_driver.sv",
      "tb/tb_stream_checker.sv",
      "tb/agraffe_g2d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rotations",
      "+test=offsets",
      "+test=edges",
      "+test=random",
      "+test=formats",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=regs",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/command.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "unity_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
