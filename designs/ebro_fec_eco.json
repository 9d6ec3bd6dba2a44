{
  "top": "ebro_fec",
  "files": [
    "build/eco/src/rtl/ebro_pkg.sv",
    "build/eco/src/rtl/ebro_clock_gate.sv",
    "build/eco/src/rtl/ebro_hard_ram.sv",
    "build/eco/src/rtl/ebro_bch_decode.sv",
    "build/eco/src/rtl/ebro_lane_arrival.sv",
    "build/eco/src/rtl/ebro_syndrome_array.sv",
    "build/eco/src/rtl/ebro_record_merge.sv",
    "build/eco/src/rtl/ebro_race_filter.sv",
    "build/eco/src/rtl/ebro_stall_table.sv",
    "build/eco/src/rtl/ebro_lane_commit.sv",
    "build/eco/src/rtl/ebro_lane_pick.sv",
    "build/eco/src/rtl/ebro_lane_buffer.sv",
    "build/eco/src/rtl/ebro_lane.sv",
    "build/eco/src/rtl/ebro_mag_ram.sv",
    "build/eco/src/rtl/ebro_mag_store.sv",
    "build/eco/src/rtl/ebro_chase_select.sv",
    "build/eco/src/rtl/ebro_chase_engine.sv",
    "build/eco/src/rtl/ebro_chase.sv",
    "build/eco/src/rtl/ebro_sync.sv",
    "build/eco/src/rtl/ebro_test_mux.sv",
    "build/eco/src/rtl/ebro_reset_sync.sv",
    "build/eco/src/rtl/ebro_reset_control.sv",
    "build/eco/src/rtl/ebro_input_stage.sv",
    "build/eco/src/rtl/ebro_flip_network.sv",
    "build/eco/src/rtl/ebro_stall_arbiter.sv",
    "build/eco/src/rtl/ebro_scoreboard.sv",
    "build/eco/src/rtl/ebro_output_assembly.sv",
    "build/eco/src/rtl/ebro_ahb_regs.sv",
    "build/eco/src/rtl/ebro_core_status.sv",
    "build/eco/src/rtl/ebro_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ebro_fec_tb",
    "files": [
      "build/eco/src/tb/ebro_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=eco/cases",
      "+test=gaps +next=same_row_records,chase_ties +case_dir=eco/cases",
      "+test=high_error +next=core_reset +next_test_mode +case_dir=eco/cases",
      "+test=core_reset +case_dir=eco/cases",
      "+test=fabric_reset +case=gaps +case_dir=eco/cases",
      "+test=both_resets +case=core_reset +case_dir=eco/cases",
      "+test=regs +case=gaps +case_dir=eco/cases",
      "+test=handshake +case_dir=eco/cases",
      "+test=r1_below_array +next=credit_burst,credit_spread,credit_return,pick_share_age,chase_race_reopen +case_dir=eco/cases",
      "+test=r2_late +next=chase_parity,chase_hit_lane3 +case_dir=eco/cases",
      "+test=r3_shared_bit +next=race_lane2,race_traffic,race_lane1,race_traffic_eco +case_dir=eco/cases",
      "+test=r4_queue_stress +next=queue_stress_lane3,queue_stress_lane0,queue_stress_pairs +case_dir=eco/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ebro.py",
  "macros": [
    "ebro_lane",
    "ebro_chase",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ebro_fec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_bits_per_cycle",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
