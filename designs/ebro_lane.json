{
  "top": "ebro_lane",
  "files": [
    "rtl/ebro_pkg.sv",
    "rtl/ebro_clock_gate.sv",
    "rtl/ebro_hard_ram.sv",
    "rtl/ebro_bch_decode.sv",
    "rtl/ebro_lane_arrival.sv",
    "rtl/ebro_syndrome_array.sv",
    "rtl/ebro_record_merge.sv",
    "rtl/ebro_race_filter.sv",
    "rtl/ebro_stall_table.sv",
    "rtl/ebro_lane_commit.sv",
    "rtl/ebro_lane_pick.sv",
    "rtl/ebro_lane_buffer.sv",
    "rtl/ebro_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ebro_fec_tb",
    "files": [
      "rtl/ebro_mag_ram.sv",
      "rtl/ebro_mag_store.sv",
      "rtl/ebro_chase_select.sv",
      "rtl/ebro_chase_engine.sv",
      "rtl/ebro_chase.sv",
      "rtl/ebro_sync.sv",
      "rtl/ebro_test_mux.sv",
      "rtl/ebro_reset_sync.sv",
      "rtl/ebro_reset_control.sv",
      "rtl/ebro_input_stage.sv",
      "rtl/ebro_flip_network.sv",
      "rtl/ebro_stall_arbiter.sv",
      "rtl/ebro_scoreboard.sv",
      "rtl/ebro_output_assembly.sv",
      "rtl/ebro_ahb_regs.sv",
      "rtl/ebro_core_status.sv",
      "rtl/ebro_fec.sv",
      "tb/ebro_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=gaps +next=same_row_records,chase_ties",
      "+test=high_error +next=core_reset +next_test_mode",
      "+test=core_reset",
      "+test=fabric_reset +case=gaps",
      "+test=both_resets +case=core_reset",
      "+test=regs +case=gaps",
      "+test=handshake",
      "+test=r1_below_array +next=credit_burst,credit_spread,credit_return,pick_share_age,chase_race_reopen",
      "+test=r2_late +next=chase_parity,chase_hit_lane3",
      "+test=r3_shared_bit +next=race_lane2,race_traffic,race_lane1,race_traffic_eco",
      "+test=r4_queue_stress +next=queue_stress_lane3,queue_stress_lane0,queue_stress_pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ebro.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ebro_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
