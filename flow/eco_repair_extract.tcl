# Extraction of a routed database, and its pins over a slew or capacitance limit at SS and FF
set load_corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]

# This session writes no database, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
foreach corner $load_corners {
  read_spef -corner $corner $::env(SPEF)
}

# electrical checks
# Neither the kit's Liberty nor the SDC sets a fanout limit, so there is no fanout check.
set name [file rootname $::env(SPEF)]
set summary [open $name.electrical.txt w]
foreach corner $load_corners {
  set line $corner
  foreach {check label} {-max_slew slew -max_capacitance capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    append line [format " %s %d" $label [regexp -all -line {\(VIOLATED\)$} $text]]
    report_check_types $check -max_count 20 -scenes $corner -digits 1 > $name.${label}_$corner.rpt
  }
  puts $summary $line
}
close $summary
