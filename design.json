{
  "top": "rochefort_chip",
  "files": [
    "rtl/clip_lane.v",
    "rtl/clip_rsqrt_rom.v",
    "rtl/clip_taper_rom.v",
    "rtl/clip_unit.v",
    "rtl/ctl_control.v",
    "rtl/ctl_counters.v",
    "rtl/ctl_hop_timer.v",
    "rtl/ctl_registers.v",
    "rtl/ctl_sequencer.v",
    "rtl/ctl_spi_slave.v",
    "rtl/fft_address_generator.v",
    "rtl/fft_bank_port.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_complex_multiplier.v",
    "rtl/fft_engine.v",
    "rtl/fft_probe.v",
    "rtl/fft_twiddle.v",
    "rtl/fft_twiddle_rom.v",
    "rtl/frm_crossfade.v",
    "rtl/frm_framer.v",
    "rtl/lib_clock_gate.v",
    "rtl/lib_clock_mux.v",
    "rtl/lib_reset_mux.v",
    "rtl/lib_reset_sync.v",
    "rtl/lib_sram_dp.v",
    "rtl/lib_sram_sp.v",
    "rtl/lib_sync.v",
    "rtl/pol_cordic.v",
    "rtl/pol_delay.v",
    "rtl/pol_output.v",
    "rtl/rochefort_chip.v",
    "rtl/rochefort_core.v",
    "rtl/src_i2s_receiver.v",
    "rtl/src_input_fifo.v",
    "rtl/src_interp_rom.v",
    "rtl/src_nco_rom.v",
    "rtl/src_path.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "i2s_am_bclk",
      "period_ns": 325.52,
      "target_ns": 325.52
    },
    {
      "port": "i2s_drm_bclk",
      "period_ns": 325.52,
      "target_ns": 325.52
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rochefort_tb",
    "files": [
      "tb/rochefort_tb_pkg.sv",
      "tb/rochefort_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay",
      "+test=mute",
      "+test=iterations",
      "+test=drm_slip",
      "+test=soft_reset",
      "+test=spi",
      "+test=resets",
      "+test=clip_limits",
      "+test=reset_spi",
      "+test=reset_i2s"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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