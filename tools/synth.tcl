# gatesyn tools/synth.tcl OUTPUT_DIR DIGITS_PER_PASS, from the repository's root
lassign $argv output_dir digits
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $output_dir

set_thread_count 8

# libraries at SS, every flavour; the first read sets ps and fF, the SRAM comes last
foreach vt {L R SL} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $libs/asap7sc7p5t_[subst $group]
    }
}
foreach view $::env(SRAM_VIEWS) { read_liberty $libs/$view.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/$::env(SRAM_MASTER).lef
flow_source $platform/setRC.tcl

# cells
# plain flops must map to DFFHQN, the only flop with a scan twin (SDFH) of the same polarity;
# scan flops, latches and clock gates come only from the RTL or from the scan step
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# vt policy: leakage weighs SLVT down so it stays on late paths only
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.12}]
set_layout_estimate -figures [list leak_price $leak_price]

# registers stay as written, for the RTL check and the slice and scan scripts
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_rtl -top ddsu -parameter DIGITS_PER_PASS=$digits [lsort [glob rtl/*.v]]
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/flow.sdc"}]
# SYNTH_SDC_DIRS names further folders that the constraints may source from, such as
# the release constraints that a derivative's file reads
set sdc_dirs [list /opt/signoff]
if {[info exists ::env(SYNTH_SDC_DIRS)]} { lappend sdc_dirs {*}$::env(SYNTH_SDC_DIRS) }
read_sdc {*}[concat {*}[lmap dir $sdc_dirs { list -read_dir $dir }]] $sdc

# clock gates are instantiated by the wrapper and stay even where always enabled
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} { set_dont_touch $gates }

set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort
report_results > $output_dir/results.txt
report_cell_usage -flat > $output_dir/cells.txt
report_estimate > $output_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $output_dir/paths.txt
write_netlist $output_dir/ddsu.v
