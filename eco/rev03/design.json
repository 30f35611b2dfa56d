{
  "top": "agraffe_g2d",
  "files": [
    "build/eco/rev03/rtl/g2d_pkg.sv",
    "build/eco/rev03/rtl/agraffe_g2d.sv",
    "build/eco/rev03/rtl/g2d_axis_skid.sv",
    "build/eco/rev03/rtl/g2d_clock_gate.sv",
    "build/eco/rev03/rtl/g2d_cmd_cdc.sv",
    "build/eco/rev03/rtl/g2d_encode.sv",
    "build/eco/rev03/rtl/g2d_encode_record.sv",
    "build/eco/rev03/rtl/g2d_encode_window.sv",
    "build/eco/rev03/rtl/g2d_hdr_fifo.sv",
    "build/eco/rev03/rtl/g2d_lane.sv",
    "build/eco/rev03/rtl/g2d_regs.sv",
    "build/eco/rev03/rtl/g2d_reset_sync.sv",
    "build/eco/rev03/rtl/g2d_revision.sv",
    "build/eco/rev03/rtl/g2d_seq.sv",
    "build/eco/rev03/rtl/g2d_sram_256x128.sv",
    "build/eco/rev03/rtl/g2d_sram_256x32.sv",
    "build/eco/rev03/rtl/g2d_src_fetch.sv",
    "build/eco/rev03/rtl/g2d_sync.sv",
    "build/eco/rev03/rtl/g2d_unpack.sv",
    "build/eco/rev03/rtl/g2d_unpack_decode.sv",
    "build/eco/rev03/rtl/g2d_unpack_place.sv",
    "build/eco/rev03/rtl/g2d_unpack_window.sv",
    "build/eco/rev03/rtl/g2d_unpack_write.sv"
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
      "build/eco/rev03/tb/tb_stream_driver.sv",
      "build/eco/rev03/tb/tb_stream_checker.sv",
      "build/eco/rev03/tb/agraffe_g2d_tb.sv"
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
