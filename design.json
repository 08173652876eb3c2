{
  "top": "udc_top",
  "files": [
    "rtl/udc_pkg.sv",
    "rtl/udc_ahb_slave.sv",
    "rtl/udc_aspect.sv",
    "rtl/udc_async_fifo.sv",
    "rtl/udc_axi_master.sv",
    "rtl/udc_axi_read_stream.sv",
    "rtl/udc_blend.sv",
    "rtl/udc_cfg_sync.sv",
    "rtl/udc_clock_gate.sv",
    "rtl/udc_clock_or.sv",
    "rtl/udc_coef_store.sv",
    "rtl/udc_crop.sv",
    "rtl/udc_deint.sv",
    "rtl/udc_deint_fifo.sv",
    "rtl/udc_deint_queue.sv",
    "rtl/udc_deint_skid.sv",
    "rtl/udc_ela.sv",
    "rtl/udc_field_reader.sv",
    "rtl/udc_field_streams.sv",
    "rtl/udc_field_writer.sv",
    "rtl/udc_frame_field.sv",
    "rtl/udc_hscale.sv",
    "rtl/udc_motion.sv",
    "rtl/udc_occ.sv",
    "rtl/udc_phase_acc.sv",
    "rtl/udc_pixel_pack.sv",
    "rtl/udc_pixel_unpack.sv",
    "rtl/udc_regs.sv",
    "rtl/udc_reset_cross.sv",
    "rtl/udc_reset_pipe.sv",
    "rtl/udc_reset_sync.sv",
    "rtl/udc_ring_buffer.sv",
    "rtl/udc_scale_order.sv",
    "rtl/udc_sram_128x64.sv",
    "rtl/udc_sram_256x256.sv",
    "rtl/udc_sram_256x32.sv",
    "rtl/udc_sram_64x256.sv",
    "rtl/udc_sync.sv",
    "rtl/udc_test_clock_mux.sv",
    "rtl/udc_vin.sv",
    "rtl/udc_vout.sv",
    "rtl/udc_vscale.sv",
    "rtl/udc_vscale_multiplier.sv",
    "rtl/udc_vscale_word.sv",
    "rtl/udc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_mem",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_vin",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "clk_vout",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "clk_fabric",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vin_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vout_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "udc_tb",
    "files": [
      "tb/udc_model.sv",
      "tb/udc_tb_pkg.sv",
      "tb/udc_tb_ahb_master.sv",
      "tb/udc_tb_axi_memory.sv",
      "tb/udc_tb_video_source.sv",
      "tb/udc_tb_video_sink.sv",
      "tb/udc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hscale +seed=1",
      "+test=vscale +seed=1",
      "+test=wide +seed=1",
      "+test=illegal +seed=1",
      "+test=underflow +seed=1",
      "+test=drift +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_mem +seed=1",
      "+test=reset_vin +seed=1",
      "+test=reset_vout +seed=1",
      "+test=reset_fabric +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/udc_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/udc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
