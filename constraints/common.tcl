# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]                          ;# pF

# DESIGN RULES
# The transition limit is set by the board-facing nets: sg13g2_IOPadOut16mA
# into the 10 pF board load gives 3.75 ns at the slow corner (its tables
# reach 15 pF), and no output pad of the kit gives under 2.5 ns there. Every
# core cell pin keeps its own Liberty limit of 2.5 ns, which the timer
# applies beside this one.
set_max_fanout 8 [current_design]
set_max_transition 4.0 [current_design]

# ASYNCHRONOUS INPUTS
# Reset, trigger and freeze keep no phase to any clock. Bound their delay to 10 ns, one
# functional core period, and leave out the hold and removal checks.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n trigger freeze}]
set_false_path -hold -from [get_ports {rst_n trigger freeze}]
