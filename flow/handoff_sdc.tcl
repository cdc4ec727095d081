# Constraints of one mode written out for the routed block, and its timing for the read-back check
set load_corners $::env(HANDOFF_CORNERS)
source $::env(FLOW_DIR)/load.tcl
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)/$::env(HANDOFF_DESIGN)_$mode.sdc
set checks $::env(HANDOFF_DIR)/checks

# The port budgets refer to the register nearest the mean clock arrival, which the project's SDC
# finds on the extracted parasitics. The parasitics are therefore read first, and the register is
# chosen once for all corners together.
foreach corner $load_corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out

check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $checks/sdc_${mode}_setup.txt
set figures [open $checks/sdc_${mode}_timing.txt w]
foreach corner $load_corners {
  puts $figures [format "%s setup %.2f hold %.2f" $corner [worst_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
close $figures
