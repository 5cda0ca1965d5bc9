# PYROPE-DFA walker engine: the specification's limits under the long-life infrastructure grade.
# ASAP7, setup at SS (0.63 V, 100 C) with the grade's derates, hold at SS and FF.
#
# The grade, applied at build time, only tightens:
#   late cell derate 4% on data paths and 6% on clock cells below clock gates, on top of 5% OCV
#   (1.092 and 1.113 in the SDC; derate_percent below can only hold the common 5%, so our own check holds these)
#   SRAM access time +8% (held here: 18.8% = 10% typical-view derate x 1.08)
#   maximum transition 70 ps on data nets (max_slew_ns) and 45 ps on clock nets (SDC, every corner)
#   clock trunks, port to last buffer level, on M5 to M7: at least 95% of trunk wire length (our own script)
# Other targets measured by our own scripts: SLVT at most 28% of cells, 56% starting utilization.
# Outline: cells and macros of the synthesized netlist at 56% starting utilization, on the flow's 2.16 um
# grid at 1.4:1 with the 2.16 um margin. The frozen netlist gave a die of 200.88 x 144.72 um (29,071 um2);
# the mends of the reset handshake, the filled-line guards and the rotation hand-over grew synthesis from
# 52,246 to 56,611 cells and the die to 203.04 x 146.88 um (29,823 um2), which the bound keeps.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimate of about 50,000 placed cells

[timing]
max_slew_ns = 0.070            # data nets
max_delay_ns = 1.1765          # crossings and asynchronous inputs: one core-clock period

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = "clk"                   # core clock, 850 MHz
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = "cfg_clk"               # AXI4-Lite clock, 425 MHz, divided from clk upstream
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = "mem_clk"               # memory-port clock, 800 MHz, asynchronous
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "*"                     # scan shift, 100 MHz on every clock port
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "s_axis_*"              # byte stream in; the parser is adjacent
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"              # match stream out
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "mem_*"                 # memory port; the fabric crosses the die
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"              # configuration and counters
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"                     # clocks, resets and test ports in functional mode
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"                     # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 3                # static drop on each rail
clock_slew_ps = 45             # at registers' clock pins; the SDC's 45 ps binds every corner
typical_view_derate_percent = 18.8

[routing]
top_layer = "M7"               # signals on M1 to M7; M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 6.0 # IR analysis: 6 mW per 256x128 macro
macro_mw.fakeram7_256x32 = 3.0 # and 3 mW per other macro
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "bench_hit_bytes_per_kcycle"   # two bytes a cycle: ten flows, every lookup a hit
min = 2000

[[goal]]
figure = "die_area_um2"                 # the outline at 56% starting utilization of the mended netlist
max = 29900
