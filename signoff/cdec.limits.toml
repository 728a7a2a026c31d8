kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"               # signals M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_slew_ns = 0.160            # data nets; clock nets 0.080 in the SDC
max_delay_ns = 1.25            # crossings and asynchronous inputs: one clk period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "hd_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]        # handshake returns and static inputs: half a clk period
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT, FROM THE WORKLOAD RUN
# Throughput at two SISO units: the specification scales the four-unit
# figures (11,000 and 4,500 cycles) with the unit count, and the first
# synthesis set the count to two.
[[goal]]
figure = "bench_turbo_cycles"  # K = 6144, six iterations
max = 22000

[[goal]]
figure = "bench_ldpc_cycles"   # N = 1944, rate 1/2, eight iterations
max = 9000

# Outline at RTL freeze: the bounding rectangle that 52% utilization of the
# L gives for the frozen RTL (291 x 224 um, 1.3 : 1, notch 40% x 45%).
[[goal]]
figure = "die_area_um2"
max = 65260
