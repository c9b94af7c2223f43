{
  "top": "icb",
  "files": [
    "rtl/icb_pkg.sv",
    "rtl/icb.sv",
    "rtl/icb_axi_slave.sv",
    "rtl/icb_clock_gate.sv",
    "rtl/icb_completion_queue.sv",
    "rtl/icb_events.sv",
    "rtl/icb_inbound.sv",
    "rtl/icb_link_rx.sv",
    "rtl/icb_link_tx.sv",
    "rtl/icb_passthrough.sv",
    "rtl/icb_read_tags.sv",
    "rtl/icb_register_slice.sv",
    "rtl/icb_regs.sv",
    "rtl/icb_reorder.sv",
    "rtl/icb_replay.sv",
    "rtl/icb_reset_sync.sv",
    "rtl/icb_ring_node.sv",
    "rtl/icb_rx_buffer.sv",
    "rtl/icb_sram_1p_256x64.sv",
    "rtl/icb_sram_1p_64x28.sv",
    "rtl/icb_sram_2p_128x64.sv",
    "rtl/icb_sram_2p_32x46.sv",
    "rtl/icb_swap.sv",
    "rtl/icb_sync.sv",
    "rtl/icb_window.sv",
    "rtl/icb_write_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "icb_tb",
    "files": [
      "model/icb_ref_model.sv",
      "tb/icb_tb_pkg.sv",
      "tb/icb_peer.sv",
      "tb/icb_axi_master.sv",
      "tb/icb_axi_memory.sv",
      "tb/icb_ring_master.sv",
      "tb/icb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ack_latency",
      "+test=link_errors",
      "+test=core_reset",
      "+test=peer_reset",
      "+test=ring",
      "+test=windows",
      "+test=combiner",
      "+test=reads",
      "+test=events",
      "+test=skew",
      "+test=credits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/icb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/icb_func.sdc"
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
