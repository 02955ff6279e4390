# Mutant synthesis for the proofs

# Words from prove.sh: top module, result folder, SDC, threads, Liberty files as one list, then the RTL sources
lassign $argv top out_dir sdc threads libraries
set sources [lrange $argv 5 end]
set_thread_count $threads

# Read the standard cells first, so that their units hold
foreach library $libraries {
  read_liberty $library
}

# Bar the same cells as the block synthesis
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

# Keep registers by name and polarity, so that the proof pairs them as it does for the block
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n fabric_rst_n}

# Build the store banks' plain-memory view from registers, 16,384 bits each
set_memory_limit 16384

# Read the mutated copy and the functional constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build, keeping the stages that guide the proof
puts "mutant-proof: synthesizing $top"
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
puts "mutant-proof: wrote $out_dir/$top.v"
