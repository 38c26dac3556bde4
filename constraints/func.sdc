# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name adc_a_clk -period 20.0 [get_ports adc_a_clk]
create_clock -name adc_b_clk -period 20.0 [get_ports adc_b_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# FORWARDED CLOCKS
create_generated_clock -name res_clk -source [get_ports core_clk] -divide_by 2 [get_ports res_clk]
create_generated_clock -name phase_clk -source [get_ports core_clk] -divide_by 2 [get_ports phase_clk]

# MODE
# In function the clock muxes pass the pad clocks, the reset synchronizers are in use
# and every scan register takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SCAN INPUTS
# With scan_en held at 0, every scan flop's SCE is 0 and its next state is D
# alone, so nothing reaches a register through SCD in this mode. The kit's
# Liberty gives the setup and hold checks on SCD no condition on SCE, so the
# case analysis above cannot remove them: cut exactly those check arcs of the
# scan flops, which leaves every functional D path timed.
set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbp_1 */sg13g2_sdfrbp_2 */sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]

source [file join [file dirname [info script]] common.tcl]

# ADC PORTS
foreach adc {adc_a adc_b} {
  set data [get_ports ${adc}_data*]
  set_input_delay -clock ${adc}_clk -max 4.0 $data
  set_input_delay -clock ${adc}_clk -min 1.0 $data
  set_input_delay -clock ${adc}_clk -clock_fall -max 4.0 -add_delay $data
  set_input_delay -clock ${adc}_clk -clock_fall -min 1.0 -add_delay $data
}

# RESULT AND PHASE PORTS
set result_port [get_ports {res_data* res_valid}]
set_output_delay -clock res_clk -max 4.5 $result_port
set_output_delay -clock res_clk -min -0.5 $result_port

set phase_port [get_ports {phase_code* phase_strobe}]
set_output_delay -clock phase_clk -max 4.5 $phase_port
set_output_delay -clock phase_clk -min -0.5 $phase_port

# Port data changes only on the core edge at which its forwarded clock falls, so after a
# receiving edge it holds for one more core period. Move the hold launch edge by that period.
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_clocks {res_clk phase_clk}]

# SPI PORT
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 20.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# CLOCK CROSSINGS
# ADC FIFO pointers and words, SPI toggles and holding registers and the ADC resync reset
# cross through synchronizers or stay held until a synchronized flag is seen. Bound each path
# to one core period, so that Gray pointer bits arrive within one sampling cycle, and drop
# the hold check between the unrelated clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {adc_a_clk adc_b_clk spi_sck}] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {adc_a_clk adc_b_clk spi_sck}]
set_false_path -hold -from [get_clocks {adc_a_clk adc_b_clk spi_sck}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {adc_a_clk adc_b_clk spi_sck}]
