{
  "top": "rar_top",
  "files": [
    "rtl/rar_sync.sv",
    "rtl/rar_clock_gate.sv",
    "rtl/rar_gray_sync.sv",
    "rtl/rar_ring_node.sv",
    "rtl/rar_part_regs.sv",
    "rtl/rar_sram.sv",
    "rtl/rar_echo_in.sv",
    "rtl/rar_unfold.sv",
    "rtl/rar_merge_queue.sv",
    "rtl/rar_bank.sv",
    "rtl/rar_readout.sv",
    "rtl/rar_mbist.sv",
    "rtl/rar_coinc_slice.sv",
    "rtl/rar_coinc.sv",
    "rtl/rar_fanout_copy.sv",
    "rtl/rar_peak.sv",
    "rtl/rar_result_out.sv",
    "rtl/rar_part.sv",
    "rtl/rar_fifo_stage.sv",
    "rtl/rar_echo_steer.sv",
    "rtl/rar_result_merge.sv",
    "rtl/rar_top_regs.sv",
    "rtl/rar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "active": "low"
    }
  ],
  "spec": "doc/interface.rst",
  "model": "model/rar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rar_part"
  ],
  "platform": "ihp-sg13g2",
  "bench": {
    "top": "rar_tb",
    "files": [
      "tb/rar_tb_ports.sv",
      "tb/rar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 11,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload58",
      "+test=targets",
      "+test=frames",
      "+test=protocol",
      "+test=counter_flags",
      "+test=backpressure",
      "+test=bist",
      "+test=resets",
      "+test=ring_transfer",
      "+test=slip",
      "+test=ring"
    ]
  },
  "flow": {
    "config": "flow/rar_top/config.mk",
    "sdc": [
      "constraints/rar_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_echo_rate_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
