# MODE
# In shift every scan register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high and spi_cs_n low while it shifts, because both clear
# SPI-domain registers of the chains asynchronously.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports spi_cs_n]

source [file join [file dirname [info script]] test.tcl]
