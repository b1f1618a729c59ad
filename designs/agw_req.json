{
  "top": "agw_req",
  "files": [
    "rtl/common/agw_pkg.sv",
    "rtl/common/agw_key_hash.sv",
    "rtl/common/agw_clock_gate.sv",
    "rtl/common/agw_sram_256x128.sv",
    "rtl/common/agw_sram_64x256.sv",
    "rtl/req/agw_req.sv",
    "rtl/req/agw_req_counters.sv",
    "rtl/req/agw_req_deferred.sv",
    "rtl/req/agw_req_egress.sv",
    "rtl/req/agw_req_flood.sv",
    "rtl/req/agw_req_header.sv",
    "rtl/req/agw_req_ingress.sv",
    "rtl/req/agw_req_issue.sv",
    "rtl/req/agw_req_parser.sv",
    "rtl/req/agw_req_prq.sv",
    "rtl/req/agw_req_read_buffer.sv",
    "rtl/req/agw_req_reply.sv",
    "rtl/req/agw_req_result.sv",
    "rtl/req/agw_req_stage.sv",
    "rtl/req/agw_req_tag_file.sv",
    "rtl/req/agw_req_tags.sv",
    "rtl/req/agw_req_watch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "agw_tb",
    "files": [
      "rtl/slice/agw_slice.sv",
      "rtl/slice/agw_slice_array.sv",
      "rtl/slice/agw_slice_compare.sv",
      "rtl/slice/agw_slice_control.sv",
      "rtl/slice/agw_slice_decode.sv",
      "rtl/slice/agw_slice_encode.sv",
      "rtl/slice/agw_slice_merge.sv",
      "rtl/slice/agw_slice_result.sv",
      "rtl/slice/agw_slice_syndrome.sv",
      "rtl/slice/agw_slice_update.sv",
      "rtl/top/agw_command_station.sv",
      "rtl/top/agw_dispatch.sv",
      "rtl/top/agw_frame_counter.sv",
      "rtl/top/agw_hub.sv",
      "rtl/top/agw_learn_port.sv",
      "rtl/top/agw_learn_queue.sv",
      "rtl/top/agw_operation_queue.sv",
      "rtl/top/agw_reset.sv",
      "rtl/top/agw_response_merge.sv",
      "rtl/top/agw_result_station.sv",
      "rtl/top/agw_top.sv",
      "tb/agw_model_pkg.sv",
      "tb/agw_scoreboard_pkg.sv",
      "tb/agw_stimulus_pkg.sv",
      "tb/agw_tests_pkg.sv",
      "tb/agw_trap_source.sv",
      "tb/agw_learn_source.sv",
      "tb/agw_output_sink.sv",
      "tb/agw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=backpressure",
      "+test=rate",
      "+test=config",
      "+test=prq",
      "+test=malformed",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=waiting"
    ],
    "instance": "dut.u_req"
  },
  "spec": "doc/interface.rst",
  "model": "tb/agw_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/agw_req_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}