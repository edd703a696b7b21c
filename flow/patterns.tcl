# Instance name patterns

# Flat names keep the RTL hierarchy with '.' between levels (u_aging0.rdata_q[3]$_DFF_P_).
# Brackets are literal, as in get_cells. constraints/comp_engine.sdc repeats the synchronizer
# pattern for sign-off, which reads that file alone.
set ::sync_first_stage_pattern {*u_sync_*.stage_q[0]*}
set ::reset_sync_first_stage_pattern {*u_rst_*.stage_q[0]*}
set ::clock_gate_pattern {*u_cg_*.u_cell}
set ::sram_read_register_pattern {*.rdata_q[*}
set ::sram_input_register_patterns {*.addr0_q[* *.din0_q[* *.we0_q* *.en0_q* *.addr1_q[* *.en1_q*}

# Match a name against one of these patterns; the database escapes brackets in flat names
proc name_matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} $name]]
}
