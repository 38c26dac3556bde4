# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# MODE
# In test mode every clock mux passes core_clk and the reset synchronizers are bypassed,
# so all domains run on the one test clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# TESTER PORTS
# The test program drives every input 10 ns after the test clock's rising
# edge at its pad and strobes every output 10 ns before the next rising
# edge. Each programmed edge lands within 2 ns of its time. The inputs then
# change 8 to 12 ns after the edge, and an output must be valid 12 ns before
# the next edge and hold until 8 ns before it.
set tester_period 40.0
set tester_drive 10.0
set tester_strobe 30.0
set tester_edge_accuracy 2.0
set tester_inputs [get_ports {adc_a_data* adc_b_data* spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max [expr {$tester_drive + $tester_edge_accuracy}] $tester_inputs
set_input_delay -clock core_clk -min [expr {$tester_drive - $tester_edge_accuracy}] $tester_inputs
set_output_delay -clock core_clk -max [expr {$tester_period - $tester_strobe + $tester_edge_accuracy}] [all_outputs]
set_output_delay -clock core_clk -min [expr {$tester_period - $tester_strobe - $tester_edge_accuracy}] [all_outputs]
