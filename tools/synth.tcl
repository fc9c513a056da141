# kudu_dde synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries, macros last
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

# Bar cells the flow cannot use
# DFFHQx4 has no scan twin, and the scan cells themselves come in at the scan swap after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# Read the design
read_rtl -top kudu_dde {*}$rtl_files

# Keep registers as written
# Registers stay by name and polarity so that the sign-off register check and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks with the library gate
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 4

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize, keeping the inner stages for the equivalence proof
synthesize -effort medium -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt

# Write the netlist and its hints
write_netlist $out_dir/kudu_dde.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
