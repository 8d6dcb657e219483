{
  "top": "ishigaki_cab",
  "files": [
    "rtl/cab_pkg.sv",
    "rtl/cab_apb.sv",
    "rtl/cab_axi_front.sv",
    "rtl/cab_bist.sv",
    "rtl/cab_clock_gate.sv",
    "rtl/cab_clock_mux.sv",
    "rtl/cab_credit_counter.sv",
    "rtl/cab_credit_return.sv",
    "rtl/cab_data_lane.sv",
    "rtl/cab_data_lanes.sv",
    "rtl/cab_decoder.sv",
    "rtl/cab_host_rx.sv",
    "rtl/cab_host_tx.sv",
    "rtl/cab_index_pool.sv",
    "rtl/cab_onehot_mux.sv",
    "rtl/cab_out_queue.sv",
    "rtl/cab_pick.sv",
    "rtl/cab_pick_first.sv",
    "rtl/cab_read_order.sv",
    "rtl/cab_regs.sv",
    "rtl/cab_reset_copy.sv",
    "rtl/cab_reset_sync.sv",
    "rtl/cab_skid_buffer.sv",
    "rtl/cab_snoop.sv",
    "rtl/cab_sram.sv",
    "rtl/cab_sync.sv",
    "rtl/cab_tracker.sv",
    "rtl/cab_tracker_entry.sv",
    "rtl/cab_write_order.sv",
    "rtl/ishigaki_cab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ishigaki_cab_tb",
    "files": [
      "model/fakeregfile_128x64.sv",
      "model/cab_reference.sv",
      "tb/cab_tb_pkg.sv",
      "tb/cab_tb_axi_master.sv",
      "tb/cab_tb_apb_master.sv",
      "tb/cab_tb_host.sv",
      "tb/ishigaki_cab_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=collide",
      "+test=snoop",
      "+test=reissue",
      "+test=order",
      "+test=errors",
      "+test=apb,drain",
      "+test=bist",
      "+test=reset_core,reset_apb",
      "+test=random",
      "+test=copy_off"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cab_reference.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
