rtl/svu_pkg.sv
rtl/svu_clock_gate.sv
rtl/svu_sync.sv
rtl/svu_reset_sync.sv
rtl/svu_sram_64x256.sv
rtl/svu_sram_256x32.sv
rtl/svu_l2_stage.sv
rtl/svu_int_lane.sv
rtl/svu_permute.sv
rtl/svu_csr.sv
rtl/svu_vrf_bank.sv
rtl/svu_prf.sv
rtl/svu_dispatch.sv
rtl/svu_opq.sv
rtl/svu_scoreboard.sv
rtl/svu_issue.sv
rtl/svu_collector.sv
rtl/svu_mac_port.sv
rtl/svu_mac_wbq.sv
rtl/svu_chain.sv
rtl/svu_load.sv
rtl/svu_store.sv
rtl/svu_top.sv
