{
  "top": "lpm_band",
  "files": [
    "rtl/common/lpm_pkg.sv",
    "rtl/common/lpm_clock_gate.sv",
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
    "rtl/band/lpm_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_band_tb",
    "files": [
      "tb/lpm_band_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "plusargs": [
      "+test=rounds",
      "+test=faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_band/config.mk",
    "sdc": [
      "constraints/lpm_band.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
