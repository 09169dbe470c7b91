include = "signoff/ingress_bank.limits.toml"
design = "designs/ingress_bank.json"

# build folder, which make passes as -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/ingress_bank/1_synth.v"
odb = "$build/ingress_bank/6_final.odb"
gds = "$build/ingress_bank/6_final.gds"

# port budgets: the west word has 366 ps outside the block and up to 84 ps of top wiring, every other port
# 650 ps outside the partition, which leaves 237 ps inside it and 413 ps to the top between two partitions
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the tester's shift ports
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/ingress_bank.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ingress_bank.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# the PLL's model, for the top-level bench that tests the bank where it stands
[[macro]]
name = "core_pll"
model = ["models/core_pll.v"]

[[allow]]
what = "unread_input"
reason = "the configuration bus is 32 bits wide at every partition, and the bank's fields use bits 0 to 8 and 10 to 14"
names = ["cfg_wdata[9]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]

# the bank on its own, for the lane error flag that the top's egress stages hide behind their error blocks
[[extra_bench]]
top = "ingress_bank_tb"
files = ["tests/ingress_bank_tb.sv"]
plusargs = ["+test=unwritten_rows"]

# register files, estimated power for the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# outline of the RTL freeze (specification, "RTL freeze")
[[goal]]
figure = "die_width_um"
max = 230.634

[[goal]]
figure = "die_height_um"
max = 65.880
