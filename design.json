{
  "top": "aci",
  "files": [
    "rtl/aci.v",
    "rtl/adc_input.v",
    "rtl/async_fifo.v",
    "rtl/backoff.v",
    "rtl/band_splitter.v",
    "rtl/booth_encoder.v",
    "rtl/booth_rows.v",
    "rtl/canceller.v",
    "rtl/capture_buffer.v",
    "rtl/carry_save_tree.v",
    "rtl/channel_filter.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_select.v",
    "rtl/coefficient_store.v",
    "rtl/complex_fir.v",
    "rtl/complex_multiplier.v",
    "rtl/config_parser.v",
    "rtl/estimator.v",
    "rtl/flush_guard.v",
    "rtl/halfband_decimator.v",
    "rtl/lms_engine.v",
    "rtl/lms_step.v",
    "rtl/mixer.v",
    "rtl/mixer_output.v",
    "rtl/mixer_product.v",
    "rtl/output_packer.v",
    "rtl/packet_decoder.v",
    "rtl/packet_tracker.v",
    "rtl/register_file.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v",
    "rtl/tap_registers.v",
    "rtl/tap_update.v",
    "rtl/third_order_basis.v",
    "rtl/training_control.v",
    "rtl/trimmed_register.v",
    "rtl/weighted_sum.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_w",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "adc_n",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    },
    {
      "port": "bb_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aci_tb",
    "files": [
      "tb/aci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=narrow_training",
      "+test=config",
      "+test=gain_abort",
      "+test=envelope",
      "+test=backoff",
      "+test=switch",
      "+test=backpressure",
      "+test=resets",
      "+test=startup",
      "+test=startup +start=wide"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aci_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wide.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wide_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}