# Haro-HMU limits from the specification

kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3

# each SRAM counted at 8 mW for static drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0

# signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# functional clocks
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# pixel input, phase unit adjacent
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# height output, defect classifier farther away
[[timing.port]]
name = "hgt_out_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# sustained throughput, one pixel per lane and cycle at 80 MHz with three lanes
[[goal]]
figure = "bench_mpixel_per_s"
min = 240.0

# outline fixed at RTL freeze, 2774.26 x 1732.64 um
[[goal]]
figure = "die_area_um2"
max = 4806800
