rtl/clock_gate.sv
rtl/sram_clock_gate.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/sram_128x64.sv
rtl/sample_ingest.sv
rtl/sample_banks.sv
rtl/decoder_rx.sv
rtl/correlator_bank.sv
rtl/rank_list.sv
rtl/rank_merge.sv
rtl/event_ranking.sv
rtl/record_builder.sv
rtl/candidate_crossbar.sv
rtl/lane_overlap.sv
rtl/tester_lane.sv
rtl/sched_job_order.sv
rtl/sched_best.sv
rtl/search_scheduler.sv
rtl/flip_tx.sv
rtl/config_ring.sv
rtl/config_sync.sv
rtl/cooma_eepp.sv
