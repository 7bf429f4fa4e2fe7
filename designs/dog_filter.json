{
  "top": "dog_filter",
  "files": [
    "rtl/common/dog_clock_gate.sv",
    "rtl/common/dog_fifo.sv",
    "rtl/common/dog_sram_256x128.sv",
    "rtl/common/dog_sram_256x64.sv",
    "rtl/tile/dog_bank_unit.sv",
    "rtl/tile/dog_covariance_bound.sv",
    "rtl/tile/dog_delay.sv",
    "rtl/tile/dog_link_rx.sv",
    "rtl/tile/dog_link_tx.sv",
    "rtl/tile/dog_predict.sv",
    "rtl/tile/dog_product_sum.sv",
    "rtl/tile/dog_quotient.sv",
    "rtl/tile/dog_reciprocal.sv",
    "rtl/tile/dog_tile.sv",
    "rtl/tile/dog_tile_ctrl.sv",
    "rtl/tile/dog_update_lane.sv",
    "rtl/top/dog_collect.sv",
    "rtl/top/dog_distribute.sv",
    "rtl/top/dog_filter.sv",
    "rtl/top/dog_ingress.sv",
    "rtl/top/dog_reset.sv",
    "rtl/top/dog_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dog_filter_tb",
    "files": [
      "tb/dog_filter_tb.sv",
      "tb/dog_filter_tb.vlt"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +verilator+rand+reset+2 +verilator+seed+27",
      "+test=diagonal +verilator+rand+reset+2 +verilator+seed+34",
      "+test=short_malformed",
      "+test=converging +verilator+rand+reset+2 +verilator+seed+42",
      "+test=saturation +verilator+rand+reset+2 +verilator+seed+50",
      "+test=stalls +seed=2 +verilator+rand+reset+2 +verilator+seed+55",
      "+test=stalls +case=converging +seed=1 +verilator+rand+reset+2 +verilator+seed+66",
      "+test=reset +frames=1 +verilator+rand+reset+2 +verilator+seed+59",
      "+test=workload +verilator+rand+reset+0",
      "+test=pace +verilator+rand+reset+2 +verilator+seed+63"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dog_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "dog_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dog_filter/config.mk",
    "sdc": [
      "constraints/dog_filter.sdc"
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
