{
  "top": "lpm_top",
  "files": [
    "rtl/common/lpm_pkg.sv",
    "rtl/common/lpm_clock_gate.sv",
    "rtl/common/lpm_sync.sv",
    "rtl/common/lpm_reset_sync.sv",
    "rtl/band/carry_save_tree.sv",
    "rtl/band/product_rows.sv",
    "rtl/band/product_pair.sv",
    "rtl/band/lane.sv",
    "rtl/band/tap_line.sv",
    "rtl/band/own_stream.sv",
    "rtl/band/partner_stream.sv",
    "rtl/band/capture_ram.sv",
    "rtl/band/partner_ram.sv",
    "rtl/band/acc_bank.sv",
    "rtl/band/cap_wr.sv",
    "rtl/band/xbar_tx.sv",
    "rtl/band/xbar_rx.sv",
    "rtl/band/acc_wr.sv",
    "rtl/band/ro_port.sv",
    "rtl/band/band_ctl.sv",
    "rtl/band/lpm_band.sv",
    "rtl/top/trig_rom.sv",
    "rtl/top/rst_sync.sv",
    "rtl/top/mgmt_if.sv",
    "rtl/top/regs.sv",
    "rtl/top/ingress_pin_sel.sv",
    "rtl/top/ingress.sv",
    "rtl/top/bcast.sv",
    "rtl/top/xbar.sv",
    "rtl/top/seq.sv",
    "rtl/top/readout.sv",
    "rtl/top/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_mgmt",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpm_top_tb",
    "files": [
      "tb/lpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "plusargs": [
      "+test=regs",
      "+test=workload",
      "+test=single",
      "+test=average",
      "+test=frames",
      "+test=full",
      "+test=clear",
      "+test=stop",
      "+test=reset",
      "+test=first_access",
      "+test=overrun"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "lpm_band",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_top/config.mk",
    "sdc": [
      "constraints/lpm_top.sdc"
    ]
  },
  "goal": {
    "figure": "snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
