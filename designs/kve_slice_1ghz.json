{
  "top": "kve_slice",
  "files": [
    "rtl/kve_clock_gate.sv",
    "rtl/kve_fifo.sv",
    "rtl/kve_mbist.sv",
    "rtl/kve_slice.sv",
    "rtl/kve_slice_compare.sv",
    "rtl/kve_slice_forward.sv",
    "rtl/kve_slice_lru.sv",
    "rtl/kve_slice_pipe.sv",
    "rtl/kve_slice_response.sv",
    "rtl/kve_slice_sweep.sv",
    "rtl/kve_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kve_tb",
    "files": [
      "rtl/boreray_kve.sv",
      "rtl/kve_clock_mux.sv",
      "rtl/kve_completion.sv",
      "rtl/kve_dispatch.sv",
      "rtl/kve_hasher.sv",
      "rtl/kve_hazard.sv",
      "rtl/kve_id_bit.sv",
      "rtl/kve_id_code.sv",
      "rtl/kve_list.sv",
      "rtl/kve_map_if.sv",
      "rtl/kve_parser.sv",
      "rtl/kve_reset_sync.sv",
      "rtl/kve_ring.sv",
      "rtl/kve_ring_counter.sv",
      "rtl/kve_ring_node.sv",
      "rtl/kve_ring_regs.sv",
      "rtl/kve_sram_128x64.sv",
      "rtl/kve_sram_64x256.sv",
      "rtl/kve_sync.sv",
      "rtl/kve_tap.sv",
      "rtl/kve_test_ctrl.sv",
      "rtl/kve_top_response_buffer.sv",
      "tb/kve_ref.sv",
      "tb/kve_mapper.sv",
      "tb/kve_host.sv",
      "tb/kve_scoreboard.sv",
      "tb/kve_ring.sv",
      "tb/kve_tap.sv",
      "tb/kve_env.sv",
      "tb/kve_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=lists",
      "+test=errors",
      "+test=backpressure",
      "+test=resets +verilator+rand+reset+2",
      "+test=crossings",
      "+test=ring",
      "+test=tap +verilator+rand+reset+2",
      "+test=bist",
      "+test=bist_stuck +kve_stuck_macro=u_slice_2.u_sram_way_1,u_sram_meta +kve_stuck_bit=96 +kve_stuck_value=0 +stuck_fail_bits=0084A100"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/kve_ref.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "models/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kve_slice_1ghz.func.sdc"
    ]
  },
  "goal": [
    {
      "figure": "bench_cycles_per_command",
      "claimed": null
    },
    {
      "figure": "bench_hit_latency_cycles",
      "claimed": null
    }
  ],
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
