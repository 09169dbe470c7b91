include = "signoff/fxs_switch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fxs_switch/1_synth.v"
odb = "build/fxs_switch/6_final.odb"
gds = "build/fxs_switch/6_final.gds"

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
