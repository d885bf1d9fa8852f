{
  "top": "tenon_ogw",
  "files": [
    "build/eco/source/rtl/ogw_pkg.sv",
    "build/eco/source/rtl/ogw_bist_collar.sv",
    "build/eco/source/rtl/ogw_bist_controller.sv",
    "build/eco/source/rtl/ogw_carry_save_reduce.sv",
    "build/eco/source/rtl/ogw_class_lookup.sv",
    "build/eco/source/rtl/ogw_clock_gate.sv",
    "build/eco/source/rtl/ogw_command_decode.sv",
    "build/eco/source/rtl/ogw_config.sv",
    "build/eco/source/rtl/ogw_header_buffer.sv",
    "build/eco/source/rtl/ogw_input.sv",
    "build/eco/source/rtl/ogw_option_engine.sv",
    "build/eco/source/rtl/ogw_option_queue.sv",
    "build/eco/source/rtl/ogw_output.sv",
    "build/eco/source/rtl/ogw_parser.sv",
    "build/eco/source/rtl/ogw_punt.sv",
    "build/eco/source/rtl/ogw_regfile_64x64.sv",
    "build/eco/source/rtl/ogw_reset_synchronizer.sv",
    "build/eco/source/rtl/ogw_rewriter.sv",
    "build/eco/source/rtl/ogw_scan_bypass.sv",
    "build/eco/source/rtl/ogw_sram_256x128.sv",
    "build/eco/source/rtl/ogw_sram_256x64.sv",
    "build/eco/source/rtl/ogw_synchronizer.sv",
    "build/eco/source/rtl/ogw_table_init.sv",
    "build/eco/source/rtl/ogw_tap.sv",
    "build/eco/source/rtl/ogw_token_fifo.sv",
    "build/eco/source/rtl/ogw_tunnel_lookup.sv",
    "build/eco/source/rtl/ogw_walker.sv",
    "build/eco/source/rtl/ogw_window.sv",
    "build/eco/source/rtl/tenon_ogw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tenon_ogw_tb",
    "files": [
      "build/eco/source/tb/ogw_tap_driver.sv",
      "build/eco/source/tb/tenon_ogw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long",
      "+test=mixed",
      "+test=punt",
      "+test=config",
      "+test=backpressure",
      "+test=credits",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault",
      "+test=bist_stop",
      "+test=tap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ogw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
