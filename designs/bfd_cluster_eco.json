{
  "top": "bfd_cluster",
  "files": [
    "build/revb/rtl/bfd_clock_gate.v",
    "build/revb/rtl/bfd_sync.v",
    "build/revb/rtl/bfd_reset_sync.v",
    "build/revb/rtl/bfd_sram_256x128.v",
    "build/revb/rtl/bfd_sram_128x64_2p.v",
    "build/revb/rtl/bfd_sram_64x256.v",
    "build/revb/rtl/bfd_lane.v",
    "build/revb/rtl/bfd_rotator.v",
    "build/revb/rtl/bfd_syndrome_bank.v",
    "build/revb/rtl/bfd_syndrome_file.v",
    "build/revb/rtl/bfd_channel_buffer.v",
    "build/revb/rtl/bfd_sequencer.v",
    "build/revb/rtl/bfd_engine.v",
    "build/revb/rtl/bfd_async_fifo.v",
    "build/revb/rtl/bfd_dispatch.v",
    "build/revb/rtl/bfd_channel.v",
    "build/revb/rtl/bfd_collector.v",
    "build/revb/rtl/bfd_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "bfd_cluster_tb",
    "files": [
      "build/revb/tb/bfd_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=backpressure",
      "+test=status_order",
      "+test=malformed",
      "+test=edge",
      "+test=reconfig",
      "+test=reset_alone",
      "+test=reset_both +seed=1",
      "+test=reset_sweep",
      "+test=reset_phase",
      "+test=reset_test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfd_model.py",
  "macros": [
    "bfd_engine",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bfd_cluster/design.tcl",
    "sdc": [
      "constraints/bfd_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_64_lanes_mbyte_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
