{
  "top": "refs_top",
  "files": [
    "rtl/refs_pkg.sv",
    "rtl/lib/refs_clock_gate.sv",
    "rtl/lib/refs_reset_sync.sv",
    "rtl/lib/refs_sram_256x128.sv",
    "rtl/lib/refs_sram_256x32.sv",
    "rtl/lib/refs_sram_256x64.sv",
    "rtl/lib/refs_sram_64x256.sv",
    "rtl/lib/refs_sync.sv",
    "rtl/part/refs_avg.sv",
    "rtl/part/refs_bank_wr.sv",
    "rtl/part/refs_cbuf.sv",
    "rtl/part/refs_pack.sv",
    "rtl/part/refs_part.sv",
    "rtl/part/refs_pbist.sv",
    "rtl/part/refs_pred.sv",
    "rtl/part/refs_rice.sv",
    "rtl/part/refs_search.sv",
    "rtl/part/refs_tin.sv",
    "rtl/top/refs_apb.sv",
    "rtl/top/refs_bist.sv",
    "rtl/top/refs_handshake.sv",
    "rtl/top/refs_merge.sv",
    "rtl/top/refs_relay.sv",
    "rtl/top/refs_tap.sv",
    "rtl/top/refs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "refs_tb",
    "files": [
      "model/refs_model_pkg.sv",
      "tb/refs_tb_pkg.sv",
      "tb/refs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shapes,width_held_grant",
      "+test=reset_core,bank_hammer,width_after_core_reset,apb_reset_short_hold",
      "+test=registers,reset_apb,ring_grant_reset,apb_reset_wr_ptr",
      "+test=backpressure,ring_restart,ring_move_wr_ptr",
      "+test=refused_access,status_error_apb_reset,apb_reset_held_grant",
      "+test=tap_bist,tap_start_update,bist_start_core_reset,width_change_wr_ptr",
      "+test=reset_phase_core,ring_disable_rd_ptr,full_ring_disable",
      "+test=reset_phase_apb,round_robin_config,config_core_reset,ring_move_twice",
      "+test=bist_fault +fault_sram=u_part5.u_code1 +fault_addr=17 +fault_bit=5",
      "+test=bist_fault +fault_sram=u_part4.u_lines +fault_addr=78 +fault_bit=3",
      "+test=bist_fault +fault_sram=u_part6.u_lineq +fault_addr=38 +fault_bit=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/refs_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "refs_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/refs_top/config.mk",
    "sdc": [
      "constraints/refs_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
