{
  "top": "dspc_cluster",
  "files": [
    "rtl/dspc_pkg.sv",
    "rtl/lib/dspc_clock_gate.sv",
    "rtl/lib/dspc_clock_mux.sv",
    "rtl/lib/dspc_sync.sv",
    "rtl/lib/dspc_regfile_32x46.sv",
    "rtl/lib/dspc_sram_256x32.sv",
    "rtl/lib/dspc_sram_256x64.sv",
    "rtl/core/dspc_core.sv",
    "rtl/core/dspc_core_alu.sv",
    "rtl/core/dspc_core_decoder.sv",
    "rtl/core/dspc_core_divider.sv",
    "rtl/core/dspc_core_multiplier.sv",
    "rtl/core/dspc_core_regfile.sv",
    "rtl/tile/dspc_data_memory.sv",
    "rtl/tile/dspc_instruction_memory.sv",
    "rtl/tile/dspc_link_rx.sv",
    "rtl/tile/dspc_link_tx.sv",
    "rtl/tile/dspc_loader.sv",
    "rtl/tile/dspc_reset_ctrl.sv",
    "rtl/tile/dspc_status.sv",
    "rtl/tile/dspc_switch.sv",
    "rtl/tile/dspc_tile.sv",
    "rtl/lib/dspc_regfile_64x64.sv",
    "rtl/spine/dspc_cluster.sv",
    "rtl/spine/dspc_divider.sv",
    "rtl/spine/dspc_gateway.sv",
    "rtl/spine/dspc_gateway_arbiter.sv",
    "rtl/spine/dspc_gateway_dispatch.sv",
    "rtl/spine/dspc_gateway_tile.sv",
    "rtl/spine/dspc_pass_station.sv",
    "rtl/spine/dspc_stream_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_cluster",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_cluster_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dspc_cluster_tb",
    "files": [
      "tb/dspc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=isa",
      "+test=links",
      "+test=dividers",
      "+test=load",
      "+test=halt",
      "+test=backpressure",
      "+test=reset_cluster",
      "+test=reset_fabric",
      "+test=passthrough",
      "+test=switch_quiet",
      "+test=multiply"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dspc_model.py",
  "macros": [
    "dspc_tile",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
