kind = "block"
kit = "ihp-sg13g2"
# Ceiling on synthesized cells: twice the 16-lane estimate of about 48,000,
# because synthesis settings alone move the count by half.
cells = 96000

[limits]
ir_drop_pct = 3

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["adc_a_clk", "adc_b_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = ["res_clk", "phase_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["adc_a_data", "adc_b_data"]
modes = ["func"]
input_ns = [1.0, 4.0]
both_edges = true

[[timing.port]]
name = ["res_data", "res_valid", "phase_code", "phase_strobe"]
modes = ["func"]
output_ns = [-0.5, 4.5]

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
load_ff = 10000

[[goal]]
figure = "bench_bunch_cycles"
max = 186

[[goal]]
figure = "bench_loop_cycles"
max = 116

# Outline fixed at RTL freeze: a 2,934 um square die around the 52% core.
[[goal]]
figure = "die_area_um2"
max = 8609000
