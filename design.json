{
  "top": "vcp_top",
  "files": [
    "rtl/common/vcp_clock_gate.sv",
    "rtl/common/vcp_reset_sync.sv",
    "rtl/common/vcp_sync2.sv",
    "rtl/tile/vcp_tile_pkg.sv",
    "rtl/tile/vcp_input_queue.sv",
    "rtl/tile/vcp_lane.sv",
    "rtl/tile/vcp_permute.sv",
    "rtl/tile/vcp_regfile.sv",
    "rtl/tile/vcp_sequencer.sv",
    "rtl/tile/vcp_tile.sv",
    "rtl/top/vcp_config.sv",
    "rtl/top/vcp_crossbar.sv",
    "rtl/top/vcp_decoder.sv",
    "rtl/top/vcp_load_port.sv",
    "rtl/top/vcp_loader.sv",
    "rtl/top/vcp_regfile_128x64.sv",
    "rtl/top/vcp_regfile_64x64.sv",
    "rtl/top/vcp_ring_node.sv",
    "rtl/top/vcp_stage_fifo.sv",
    "rtl/top/vcp_stream_ctrl.sv",
    "rtl/top/vcp_stream_in.sv",
    "rtl/top/vcp_stream_out.sv",
    "rtl/top/vcp_survivor.sv",
    "rtl/top/vcp_top.sv",
    "rtl/top/vcp_top_regs.sv",
    "rtl/top/vcp_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcp_tb",
    "files": [
      "sim/fakeregfile_64x64.v",
      "sim/fakeregfile_128x64.v",
      "tb/vcp_tb.sv",
      "tb/vcp_tb_ring_monitor.sv",
      "tb/vcp_tb_stream_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_result_hold",
      "+test=r3_r4_mac_mix_stalls",
      "+test=stall_routes",
      "+test=r5_sparse",
      "+test=r6_ring_resets",
      "+test=r7_core_resets",
      "+test=r8_loader",
      "+test=r9_frames",
      "+test=frames_short_start",
      "+test=multicast+isa+halt_pop_send",
      "+test=decode_switch_away+full_rate+queue_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vcp_top.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "vcp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/vcp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_mbps",
    "claimed": 112.5
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Programmable Vector Coprocessor Architecture for Wireless Applications"
    ]
  }
}
