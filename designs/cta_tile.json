{
  "top": "cta_tile",
  "files": [
    "rtl/cta_pkg.sv",
    "rtl/cta_shadow_ram.sv",
    "rtl/cta_home_queue.sv",
    "rtl/cta_home_merge.sv",
    "rtl/cta_home_check.sv",
    "rtl/cta_home_count.sv",
    "rtl/cta_home.sv",
    "rtl/cta_thread.sv",
    "rtl/cta_mesh_port.sv",
    "rtl/cta_rec_source.sv",
    "rtl/cta_tile_ctl.sv",
    "rtl/cta_tile.sv"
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
      "rtl/cta_xbar_fifo.sv",
      "rtl/cta_xbar.sv",
      "rtl/cta_regs.sv",
      "rtl/cta_clk_div.sv",
      "rtl/cta_cfg_net.sv",
      "rtl/cta_reset.sv",
      "rtl/cta_cluster.sv",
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
      "+test=hot_line",
      "+test=hot_home",
      "+test=faults",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=image_hold,single_start",
      "+test=line_sweep +seed=2 +align=1",
      "+test=hot_line,ack_load_order +seed=3 +align=0",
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
