include = "signoff/egress_controller.limits.toml"
design = "designs/egress_controller.json"

# build folder, which make passes as -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/egress_controller/1_synth.v"
odb = "$build/egress_controller/6_final.odb"
gds = "$build/egress_controller/6_final.gds"

# port budgets: 650 ps outside the partition, which leaves 237 ps inside it and 413 ps to the top between two partitions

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
sdc = ["constraints/egress_controller.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/egress_controller.scan_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# models for the top-level bench that tests the controller where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "core_pll"
model = ["models/core_pll.v"]

# outline of the RTL freeze (specification, "RTL freeze")
[[goal]]
figure = "die_width_um"
max = 92.232

[[goal]]
figure = "die_height_um"
max = 141.480

[[allow]]
what = "unread_input"
reason = "the configuration bus is 32 bits wide at every partition, and the controller's fields use bits 0 to 9"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]

[[allow]]
what = "unread_input"
reason = "the round counter starts on the first marker of instance 0, and every instance presents the same position in the same cycle (specification, \"Round counter\"), so the other banks' markers are not read"
names = ["status_marker[1]", "status_marker[2]", "status_marker[3]"]
