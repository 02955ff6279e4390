# Layout settings

set design_name wainscot_trs
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Outline
# Recomputed at RTL freeze from the routed cell and bank area of
# 2,873,156 um2 at 62% utilization, 1.6:1 with the long edge south.
set die_width 2776
set die_height 1735
set core_inset 20
set utilization_target 0.62

# Banks
set bank_512 RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_256 RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_halo 10

# Clock ports, which the clock tree buffers
set clock_ports {core_clk fabric_clk}

# Designed clock offsets of the banks against the registers that capture
# their read data: bank clock arrival minus the capture registers' mean
# arrival, in ns, at the slow corner without derates. A bank reads out 6.80 ns
# after its clock at the slow corner with the late derate, and its capture
# register is a scan flip-flop with 0.31 to 0.33 ns of setup, which leaves
# that path too little of a 7.5 ns period at equal arrival. The line-buffer
# banks are therefore clocked 0.3 ns ahead, and the paths into their
# address, data and enable pins, which have nanoseconds of slack, take the
# cost. The trajectory-store banks' capture paths passed at +0.037 ns on
# release 1.4's layout at 7.5 ns but missed by 0.13 ns on the first 7.5 ns
# layout, so they take the same offset. The clock tree builds the offset
# (flow/bank_clocks.tcl), and the skew check expects it within the
# tolerance.
set bank_clock_offsets {
  u_line_buffer.bank* -0.30
  u_traj_store.bank* -0.30
}
set bank_clock_tolerance 0.10

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Scan
set scan_chain_count 8
set scan_pairs {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi
