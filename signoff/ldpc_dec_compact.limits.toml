# ldpc_dec_compact: the decoder block in a shorter outline, with the south edge, its pins and the
# specification's 1.0 GHz targets of the full outline

kind = "block"
kit = "asap7"

# planned size 50,000 cells as placed; ceiling at twice that
cells = 100000

# static IR drop fed at the M9 pins: the block's share of the 3% per rail, the controller's grid
# keeping the other 2% (in a hierarchy the drops of the levels add)
[limits]
ir_drop_pct = 1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR drop
[power.macro_mw]
fakeram_256x128 = 3.5
fakeram_256x64 = 2.0

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# read stream from the channel data path
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# corrected data to the channel data path
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# status record, consumed across the die
[[timing.port]]
name = ["sts_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 10

# configuration bus on apb_clk
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained three-iteration decodes, cycles per codeword
[[goal]]
figure = "bench_codeword_cycles"
max = 1040

# outline: the full outline's width and south edge, core height for 60% starting utilization
# (14,798 um2 of cells and macros in a 192.73 um wide core, 128.0 um high; die about 194.9 x 132.0 um)
[[goal]]
figure = "die_area_um2"
max = 25800

# workload power at TT with the SRAM allowance, as in the full outline
[[goal]]
figure = "power_mw"
max = 58.5

# cell area, spare cells included, as in the full outline
[[goal]]
figure = "cell_area_um2"
max = 8180
