{
  "top": "vcp_tile",
  "files": [
    "rtl/common/vcp_clock_gate.sv",
    "rtl/tile/vcp_tile_pkg.sv",
    "rtl/tile/vcp_input_queue.sv",
    "rtl/tile/vcp_lane.sv",
    "rtl/tile/vcp_permute.sv",
    "rtl/tile/vcp_regfile.sv",
    "rtl/tile/vcp_sequencer.sv",
    "rtl/tile/vcp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vcp_tb",
    "files": [
      "rtl/common/vcp_reset_sync.sv",
      "rtl/common/vcp_sync2.sv",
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
      "rtl/top/vcp_traceback.sv",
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
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=r1_result_hold",
      "+test=r3_r4_mac_mix_stalls",
      "+test=r5_sparse",
      "+test=r6_ring_resets",
      "+test=r7_core_resets",
      "+test=r8_loader",
      "+test=r9_frames",
      "+test=frames_short_start",
      "+test=multicast+isa+halt_pop_send",
      "+test=full_rate+queue_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vcp_tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/vcp_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acs_step_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Programmable Vector Coprocessor Architecture for Wireless Applications"
    ]
  }
}
