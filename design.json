{
  "top": "cuesta_iq",
  "files": [
    "rtl/cuesta_iq_pkg.sv",
    "rtl/cuesta_iq_clock_gate.sv",
    "rtl/cuesta_iq_reset_sync.sv",
    "rtl/cuesta_iq_sync2.sv",
    "rtl/cuesta_iq_payload_ram.sv",
    "rtl/cuesta_iq_ring.sv",
    "rtl/cuesta_iq_config.sv",
    "rtl/cuesta_iq_bist.sv",
    "rtl/cuesta_iq_bist_port.sv",
    "rtl/cuesta_iq_entry.sv",
    "rtl/cuesta_iq_group.sv",
    "rtl/cuesta_iq_producer_table.sv",
    "rtl/cuesta_iq_port_schedule.sv",
    "rtl/cuesta_iq_array.sv",
    "rtl/cuesta_iq_free_list.sv",
    "rtl/cuesta_iq_allocate.sv",
    "rtl/cuesta_iq_history.sv",
    "rtl/cuesta_iq_cancel_copy.sv",
    "rtl/cuesta_iq_load.sv",
    "rtl/cuesta_iq_issue.sv",
    "rtl/cuesta_iq_credit.sv",
    "rtl/cuesta_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "cuesta_iq_tb",
    "files": [
      "model/fakeregfile_fault_pkg.sv",
      "model/fakeregfile_64x64.sv",
      "model/cuesta_iq_ref_pkg.sv",
      "tb/cuesta_iq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter,quarter_mix,idle",
      "+test=chains",
      "+test=cancel",
      "+test=unpipelined",
      "+test=history",
      "+test=reset_core,reset_fetch,double_reset,update_after_reset",
      "+test=bist,bist_repeat",
      "+test=ring,reset_ring,ring_reset_short",
      "+test=random +seed=1",
      "+test=age_pair",
      "+test=age_reuse,entry_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cuesta_iq_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issues_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
