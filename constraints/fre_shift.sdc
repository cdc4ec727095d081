# Sorell-FRE scan shift mode, times in ps and loads in fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so its own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Shift holds the scan enable high at every scan flop, which selects its scan input. The clock gates'
# test enables are left free, because OpenSTA passes no clock edge through a gate whose test enable
# is held at a constant 1, and the gated flops would go untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Chain 15 is on ring_clk and the others on core_clk. The scan enable is timed to the clock gates'
# test enables, which are all on core_clk.
set core_inputs [get_ports {desc_* rec_ready epoch_pulse scan_en}]
set core_outputs [get_ports {rec_valid rec_data[*]}]
for {set bit 0} {$bit < 15} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set ring_inputs [get_ports {ring_in* scan_in[15]}]
set ring_outputs [get_ports {ring_out* scan_out[15]}]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# Both resets are asynchronous at the pin and enter through two-flop synchronisers, so the path to
# the first stage is bounded to one core period instead of being timed against a clock.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports {core_rst_n ring_rst_n}]
# The synchroniser's first stage may sample the reset pin in either cycle, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring and core crossings
# The clocks stay asynchronous in shift, and no chain crosses between them, so the functional
# crossings keep their bound of one core period.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# A crossing has no common edge, so a hold check across it has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
