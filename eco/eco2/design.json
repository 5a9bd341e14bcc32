{
  "top": "rochefort_chip",
  "files": [
    "build/eco2/rtl/clip_lane.v",
    "build/eco2/rtl/clip_rsqrt_rom.v",
    "build/eco2/rtl/clip_taper_rom.v",
    "build/eco2/rtl/clip_unit.v",
    "build/eco2/rtl/ctl_control.v",
    "build/eco2/rtl/ctl_counters.v",
    "build/eco2/rtl/ctl_hop_timer.v",
    "build/eco2/rtl/ctl_registers.v",
    "build/eco2/rtl/ctl_sequencer.v",
    "build/eco2/rtl/ctl_spi_slave.v",
    "build/eco2/rtl/fft_address_generator.v",
    "build/eco2/rtl/fft_bank_port.v",
    "build/eco2/rtl/fft_butterfly.v",
    "build/eco2/rtl/fft_complex_multiplier.v",
    "build/eco2/rtl/fft_engine.v",
    "build/eco2/rtl/fft_probe.v",
    "build/eco2/rtl/fft_twiddle.v",
    "build/eco2/rtl/fft_twiddle_rom.v",
    "build/eco2/rtl/frm_crossfade.v",
    "build/eco2/rtl/frm_framer.v",
    "build/eco2/rtl/lib_clock_gate.v",
    "build/eco2/rtl/lib_clock_mux.v",
    "build/eco2/rtl/lib_reset_mux.v",
    "build/eco2/rtl/lib_reset_sync.v",
    "build/eco2/rtl/lib_sram_dp.v",
    "build/eco2/rtl/lib_sram_sp.v",
    "build/eco2/rtl/lib_sync.v",
    "build/eco2/rtl/pol_cordic.v",
    "build/eco2/rtl/pol_delay.v",
    "build/eco2/rtl/pol_output.v",
    "build/eco2/rtl/rochefort_chip.v",
    "build/eco2/rtl/rochefort_core.v",
    "build/eco2/rtl/src_i2s_receiver.v",
    "build/eco2/rtl/src_input_fifo.v",
    "build/eco2/rtl/src_interp_rom.v",
    "build/eco2/rtl/src_nco_rom.v",
    "build/eco2/rtl/src_path.v"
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
      "build/eco2/tb/rochefort_tb_pkg.sv",
      "build/eco2/tb/rochefort_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay",
      "+test=mute_slip",
      "+test=iterations",
      "+test=soft_reset",
      "+test=spi",
      "+test=resets",
      "+test=clip_limits",
      "+test=reset_spi",
      "+test=reset_i2s",
      "+test=clip_peak",
      "+test=clip_floor"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/model/cfr_model.py",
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
