{
  "top": "agadir_cpm",
  "files": [
    "rtl/agadir_cpm.sv",
    "rtl/cpm_atan_rom.sv",
    "rtl/cpm_bank.sv",
    "rtl/cpm_cdc_records.sv",
    "rtl/cpm_cdc_snapshot.sv",
    "rtl/cpm_clock_gate.sv",
    "rtl/cpm_cordic.sv",
    "rtl/cpm_engine.sv",
    "rtl/cpm_fma.sv",
    "rtl/cpm_gram_rom.sv",
    "rtl/cpm_ingest.sv",
    "rtl/cpm_ingest_pool.sv",
    "rtl/cpm_ingest_queue.sv",
    "rtl/cpm_kalman.sv",
    "rtl/cpm_kalman_rom.sv",
    "rtl/cpm_kalman_round.sv",
    "rtl/cpm_lane.sv",
    "rtl/cpm_lane_bank.sv",
    "rtl/cpm_meas_fifo.sv",
    "rtl/cpm_peak.sv",
    "rtl/cpm_quarter_wave_rom.sv",
    "rtl/cpm_recip_seed_rom.sv",
    "rtl/cpm_refit.sv",
    "rtl/cpm_refit_convert.sv",
    "rtl/cpm_refit_seed.sv",
    "rtl/cpm_regs.sv",
    "rtl/cpm_reset_sync.sv",
    "rtl/cpm_sram.sv",
    "rtl/cpm_sync.sv",
    "rtl/cpm_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "ctrl_clk",
      "period_ns": 4.069011,
      "target_ns": 4.069011
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "agadir_cpm_tb",
    "files": [
      "tests/models/ICGx1_ASAP7_75t_R.v",
      "tests/agadir_cpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +case=basic +seed=1",
      "+test=cases +case=framing,fraction +seed=2",
      "+test=cases +case=registers +early_writes +seed=3",
      "+test=stall +case=fraction +seed=4",
      "+test=reset_compute +case=fraction +seed=5",
      "+test=reset_control +case=basic +seed=6",
      "+test=reset_both +case=fraction +seed=7",
      "+test=reset_snapshot +case=snapshot +seed=8",
      "+test=regport +case=basic +seed=9",
      "+test=cases +case=workload,basic +seed=10",
      "+test=reset_compute +case=basic +repeats=2 +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/agadir_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/agadir_cpm_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
