{
  "top": "btrx",
  "files": [
    "rtl/adc_if.sv",
    "rtl/agc.sv",
    "rtl/apb_regs.sv",
    "rtl/capture.sv",
    "rtl/cfg_cross.sv",
    "rtl/chstate.sv",
    "rtl/clock_gate.sv",
    "rtl/cturn.sv",
    "rtl/fft80.sv",
    "rtl/fft80_add.sv",
    "rtl/fft80_carry.sv",
    "rtl/fft80_csa.sv",
    "rtl/fft80_engine.sv",
    "rtl/fft80_lane.sv",
    "rtl/fft80_link.sv",
    "rtl/fft80_store.sv",
    "rtl/fft80_tw22.sv",
    "rtl/fft80_tw45.sv",
    "rtl/lane.sv",
    "rtl/lane_add.sv",
    "rtl/lane_cordic.sv",
    "rtl/lane_csa6.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_rotate.sv",
    "rtl/lane_sync.sv",
    "rtl/lane_update.sv",
    "rtl/pfb.sv",
    "rtl/pfb_coef_rom.sv",
    "rtl/pfb_csa.sv",
    "rtl/pfb_mac.sv",
    "rtl/pfb_prefix_add.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync2.sv",
    "rtl/timebase.sv",
    "rtl/btrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btrx_tb",
    "files": [
      "tb/models/sky130_fd_sc_hd__sdlclkp_1.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/btrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=raw +then=burst",
      "+test=timewrap +then=drift",
      "+test=stall +then=strong",
      "+test=apb +seed=1 +then=clean +also=acquire",
      "+test=apb +seed=2 +then=offset +also=weak",
      "+test=resets +seed=1 +then=align +also=transient",
      "+test=resets +seed=2 +then=onset +also=edrcode",
      "+test=resets +seed=3 +then=realign +also=edroffset",
      "+test=agc +seed=1 +then=rawdrift",
      "+test=agc +seed=2 +then=slip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btrx.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/btrx.sdc"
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