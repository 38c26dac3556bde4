# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# MODE
# In test mode every clock mux passes core_clk and the reset synchronizers are bypassed,
# so all domains run on the one test clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# TESTER PORTS
set tester_budget 10.0                               ;# a quarter of the period
set tester_inputs [get_ports {adc_a_data* adc_b_data* spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max $tester_budget $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max $tester_budget [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
