{
  "top": "tfa_top",
  "files": [
    "rtl/common/tfa_pkg.sv",
    "rtl/common/tfa_clock_gate.sv",
    "rtl/common/tfa_clock_mux.sv",
    "rtl/common/tfa_ecc_dec.sv",
    "rtl/common/tfa_ecc_enc.sv",
    "rtl/common/tfa_reset_sync.sv",
    "rtl/common/tfa_sram_256x128.sv",
    "rtl/common/tfa_sync_cell.sv",
    "rtl/port/port_bank_ctrl.sv",
    "rtl/port/port_builder.sv",
    "rtl/port/port_cfg.sv",
    "rtl/port/port_clocking.sv",
    "rtl/port/port_gearbox.sv",
    "rtl/port/port_lanes.sv",
    "rtl/port/port_scheduler.sv",
    "rtl/port/port_segment_select.sv",
    "rtl/port/port_tail.sv",
    "rtl/port/tfa_port.sv",
    "rtl/top/tfa_admission.sv",
    "rtl/top/tfa_bank.sv",
    "rtl/top/tfa_cfg.sv",
    "rtl/top/tfa_clocking.sv",
    "rtl/top/tfa_distribution.sv",
    "rtl/top/tfa_ingress.sv",
    "rtl/top/tfa_order_tracker.sv",
    "rtl/top/tfa_parser.sv",
    "rtl/top/tfa_route_table.sv",
    "rtl/top/tfa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.677966,
      "target_ns": 0.677966
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfa_tb",
    "files": [
      "tb/fakeram_256x128_model.sv",
      "tb/tfa_tb_pkg.sv",
      "tb/tfa_tb_stimulus.sv",
      "tb/tfa_tb_scoreboard.sv",
      "tests/cases/tfa_cases_pkg.sv",
      "tb/tfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deadline",
      "+test=ordering",
      "+test=errors",
      "+test=ecc",
      "+test=phase",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep",
      "+test=review_a",
      "+test=review_b",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfa_model.py",
  "macros": [
    "fakeram_256x128",
    "tfa_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tfa_top/config.mk",
    "sdc": [
      "constraints/tfa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
