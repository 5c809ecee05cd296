{
  "top": "aspp",
  "files": [
    "rtl/aspp.v",
    "rtl/aspp_addr_gen.v",
    "rtl/aspp_bank_arbiter.v",
    "rtl/aspp_bank_queue.v",
    "rtl/aspp_branch.v",
    "rtl/aspp_branch_control.v",
    "rtl/aspp_branch_drain.v",
    "rtl/aspp_clock_gate.v",
    "rtl/aspp_csr.v",
    "rtl/aspp_ctl_clock.v",
    "rtl/aspp_job_ctrl.v",
    "rtl/aspp_mac_column.v",
    "rtl/aspp_packer.v",
    "rtl/aspp_pool.v",
    "rtl/aspp_port_queue.v",
    "rtl/aspp_psum_memory.v",
    "rtl/aspp_requant_unit.v",
    "rtl/aspp_reset_ctrl.v",
    "rtl/aspp_reset_sync.v",
    "rtl/aspp_revision.v",
    "rtl/aspp_sram_256x128.v",
    "rtl/aspp_sram_256x32.v",
    "rtl/aspp_sram_64x256.v",
    "rtl/aspp_tap_crossbar.v",
    "rtl/aspp_tap_fetch.v",
    "rtl/aspp_tile_bank.v",
    "rtl/aspp_tile_input.v",
    "rtl/aspp_tile_loader.v",
    "rtl/aspp_wgt_dist.v",
    "rtl/aspp_wgt_memory.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aspp_tb",
    "files": [
      "tb/aspp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes +phase=1",
      "+test=channels",
      "+test=images +seed=2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +phase=1",
      "+test=errors +seed=3",
      "+test=flush +seed=4 +phase=1",
      "+test=resets +seed=5",
      "+test=resets +seed=6 +phase=1",
      "+test=resets_done +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_done +seed=8 +phase=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aspp_model.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "sim/fakeram7_256x32.v"
    },
    {
      "name": "fakeram7_64x256",
      "model": "sim/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.v"
    },
    {
      "name": "aspp_branch"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aspp/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
