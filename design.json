{
  "top": "isopod_hmb",
  "files": [
    "rtl/hmb_ahb_slave.sv",
    "rtl/hmb_bank.sv",
    "rtl/hmb_bank_arbiter.sv",
    "rtl/hmb_base_ram.sv",
    "rtl/hmb_clock_gate.sv",
    "rtl/hmb_control.sv",
    "rtl/hmb_data_ram.sv",
    "rtl/hmb_east.sv",
    "rtl/hmb_fill_buffer.sv",
    "rtl/hmb_host_port.sv",
    "rtl/hmb_host_rx.sv",
    "rtl/hmb_host_skid.sv",
    "rtl/hmb_host_writeback.sv",
    "rtl/hmb_line_state.sv",
    "rtl/hmb_mshr_file.sv",
    "rtl/hmb_park_queue.sv",
    "rtl/hmb_port_slot.sv",
    "rtl/hmb_reset_sync.sv",
    "rtl/hmb_sync.sv",
    "rtl/hmb_tie_bit.sv",
    "rtl/hmb_tag_ram.sv",
    "rtl/hmb_translator.sv",
    "rtl/hmb_wb_ram.sv",
    "rtl/hmb_west.sv",
    "rtl/isopod_hmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isopod_hmb_tb",
    "files": [
      "model/hmb_model_pkg.sv",
      "tb/hmb_tb_if.sv",
      "tb/hmb_tb_pkg.sv",
      "tb/isopod_hmb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hit_latency",
      "+test=workload",
      "+test=misses",
      "+test=contention",
      "+test=flush",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=parked_errors",
      "+test=random +seeds=3",
      "+test=set_conflict",
      "+test=ahb_shared_bus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hmb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/isopod_hmb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
