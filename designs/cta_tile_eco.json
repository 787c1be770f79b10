{
  "top": "cta_tile",
  "files": [
    "build/eco/rtl/cta_pkg.sv",
    "build/eco/rtl/cta_shadow_ram.sv",
    "build/eco/rtl/cta_home_queue.sv",
    "build/eco/rtl/cta_home_merge.sv",
    "build/eco/rtl/cta_home_check.sv",
    "build/eco/rtl/cta_home_count.sv",
    "build/eco/rtl/cta_home.sv",
    "build/eco/rtl/cta_thread.sv",
    "build/eco/rtl/cta_mesh_port.sv",
    "build/eco/rtl/cta_rec_source.sv",
    "build/eco/rtl/cta_tile_ctl.sv",
    "build/eco/rtl/cta_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cta_cluster_tb",
    "files": [
      "build/eco/rtl/cta_xbar_fifo.sv",
      "build/eco/rtl/cta_xbar.sv",
      "build/eco/rtl/cta_regs.sv",
      "build/eco/rtl/cta_clk_div.sv",
      "build/eco/rtl/cta_cfg_net.sv",
      "build/eco/rtl/cta_reset.sv",
      "build/eco/rtl/cta_cluster.sv",
      "tb/cta_tb_axi_master.sv",
      "tb/cta_tb_fabric.sv",
      "tb/cta_cluster_tb.sv"
    ],
    "instance": "dut.u_tile0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot_line +forwarding=1",
      "+test=hot_home",
      "+test=faults",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=image_hold,single_start",
      "+test=line_sweep +seed=2 +align=1",
      "+test=hot_line,ack_load_order +seed=3 +align=0 +forwarding=1",
      "+test=faults +seed=4 +align=0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cta_ref.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cta_tile/config.mk",
    "sdc": [
      "constraints/cta_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
