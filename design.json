{
  "top": "havre_esp",
  "files": [
    "rtl/esp_accum.sv",
    "rtl/esp_accum_bank.sv",
    "rtl/esp_clock_gate.sv",
    "rtl/esp_fft.sv",
    "rtl/esp_fft_butterfly.sv",
    "rtl/esp_fft_delay.sv",
    "rtl/esp_fft_multiplier.sv",
    "rtl/esp_fft_ring.sv",
    "rtl/esp_fft_twiddle.sv",
    "rtl/esp_fft_twiddle_table.sv",
    "rtl/esp_mixer.sv",
    "rtl/esp_mixer_booth.sv",
    "rtl/esp_mixer_compress.sv",
    "rtl/esp_parser.sv",
    "rtl/esp_power.sv",
    "rtl/esp_readout.sv",
    "rtl/esp_refgen.sv",
    "rtl/esp_refgen_sine.sv",
    "rtl/esp_reset_sync.sv",
    "rtl/esp_slicer.sv",
    "rtl/esp_sram_1p256x32.sv",
    "rtl/esp_sram_1p256x64.sv",
    "rtl/esp_sram_2p256x32.sv",
    "rtl/havre_esp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "havre_esp_tb",
    "files": [
      "tb/havre_esp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=reset",
      "+test=backpressure",
      "+test=errors",
      "+test=memtest",
      "+test=memtest_end",
      "+test=flush",
      "+test=queue"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/havre_esp.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/havre_esp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_echo_cycles",
    "claimed": 136
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
