source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)

# one corner a session
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the next level up.
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
source_env_var_if_exists PLATFORM_TCL
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $directory/ddsu_$corner.spef
read_spef $directory/ddsu_$corner.spef
report_worst_slack -max
report_worst_slack -min

# timing model
# The model carries the tree's own latency, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ddsu_$corner $directory/ddsu_$corner.lib

# abstract and netlist
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $directory/ddsu.lef
  write_verilog -remove_cells [find_physical_only_masters] $directory/ddsu.v
}
