# ==============================================================================
#  ports_tester.tcl : functional ports during scan shift
# ==============================================================================

# The tester drives and strobes every functional pin from scan_clk in shift,
# with the budget of the scan ports. The delays are added to any functional
# budget, because the flow times both on one port.
set tester_arrival [at_mean_arrival scan_clk]

set functional_inputs  [get_ports -filter "direction == input" {sym_* res_* ref_* s_axi_*}]
set functional_outputs [get_ports -filter "direction == output" {sym_* ref_* s_axi_*}]

set_input_delay  {*}$tester_arrival -add_delay -max 16.0 $functional_inputs
set_input_delay  {*}$tester_arrival -add_delay -min 0.0  $functional_inputs
set_output_delay {*}$tester_arrival -add_delay -max 16.0 $functional_outputs
set_output_delay {*}$tester_arrival -add_delay -min 0.0  $functional_outputs
