# ldpc_dec_parity: the decoder block with parity-protected buffers in 34-bit macros, in the full
# outline, with the specification's targets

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

# macro power assumed for static IR drop: each 34-bit macro holds a quarter of a 128-bit word
# (3.5 mW a word) or half of a table word (2.0 mW a word), rounded up to one figure for both
[power.macro_mw]
fakeram7_256x34 = 1.0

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

# the full outline, taken over unchanged with its pins so that the derivative drops into its place
[[goal]]
figure = "die_area_um2"
max = 29700

# cell area, spare cells included: the full outline's 8,180 um2 and about 400 um2 for the parity
# generators and checkers, their error registers and the clocks of the extra macros
[[goal]]
figure = "cell_area_um2"
max = 8600
