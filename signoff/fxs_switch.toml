include = ["signoff/fxs_switch.limits.toml", "signoff/fxs_switch.power.toml"]
design = "design.json"

# build folder, which make passes as -D build=FOLDER
[vars]
build = "build"
patience = 4

[files]
synth = "$build/fxs_switch/1_synth.v"
odb = "$build/fxs_switch/6_final.odb"
gds = "$build/fxs_switch/6_final.gds"

# ports that the specification's port limits leave open: clocks, resets, test ports and
# forwarded clocks in functional mode, and every port in scan shift, where the tester drives them
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the forwarded clocks carry the core clock to the FlexE shim and mux, and east_clk captures the east outputs, so
# they keep the core clock's uncertainty
[[timing.clock]]
name = ["west_clk", "east_clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.027]

[[mode]]
name = "func"
sdc = ["constraints/fxs_switch.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fxs_switch.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["models/core_pll.v"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# the partitions are hardened blocks; their abstracts and timing views join once they are routed
[[macro]]
name = "ingress_bank"
lef = "$build/ingress_bank/ingress_bank.lef"
gds = "$build/ingress_bank/6_final.gds"
lib = { slow = "$build/ingress_bank/ingress_bank_slow.lib", typical = "$build/ingress_bank/ingress_bank_typical.lib", fast = "$build/ingress_bank/ingress_bank_fast.lib" }
report = "$build/signoff/ingress_bank/report.json"

[[macro]]
name = "egress_controller"
lef = "$build/egress_controller/egress_controller.lef"
gds = "$build/egress_controller/6_final.gds"
lib = { slow = "$build/egress_controller/egress_controller_slow.lib", typical = "$build/egress_controller/egress_controller_typical.lib", fast = "$build/egress_controller/egress_controller_fast.lib" }
report = "$build/signoff/egress_controller/report.json"

# outline of the RTL freeze (specification, "RTL freeze")
[[goal]]
figure = "die_width_um"
max = 455.328

[[goal]]
figure = "die_height_um"
max = 303.750
