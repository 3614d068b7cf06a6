{
  "top": "cooma_eepp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/sample_ingest.sv",
    "rtl/sample_banks.sv",
    "rtl/decoder_rx.sv",
    "rtl/correlator_bank.sv",
    "rtl/rank_list.sv",
    "rtl/rank_merge.sv",
    "rtl/event_ranking.sv",
    "rtl/record_builder.sv",
    "rtl/candidate_crossbar.sv",
    "rtl/lane_overlap.sv",
    "rtl/tester_lane.sv",
    "rtl/sched_job_order.sv",
    "rtl/sched_best.sv",
    "rtl/search_scheduler.sv",
    "rtl/flip_tx.sv",
    "rtl/config_ring.sv",
    "rtl/config_sync.sv",
    "rtl/cooma_eepp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cooma_eepp_tb",
    "files": [
      "tb/bench_activity.sv",
      "tb/ring_player.sv",
      "tb/cooma_eepp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=zero_stop",
      "+test=best_effort",
      "+test=back_to_back",
      "+test=expired",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=ring_config",
      "+test=triples",
      "+test=header_flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eepp",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_flip_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LDPC codes: fast and low error-floor decoding algorithms (thesis abstract)"
    ]
  }
}
