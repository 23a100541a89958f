include = "signoff/topaz_dist.limits.toml"
design = "designs/topaz_dist.json"
patience = 2

[files]
synth = "build/flow/topaz_dist/results/asap7/topaz_dist/base/1_2_yosys.v"
odb = "build/flow/topaz_dist/results/asap7/topaz_dist/base/6_final.odb"
gds = "build/flow/topaz_dist/results/asap7/topaz_dist/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/topaz_dist/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_dist/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/topaz_dist/capture.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["upd_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["sl_*", "rb_*", "rst_n"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the same test ports, but the partition has no clock gate for test_mode to open, since its inferred gates take scan_en"

[[allow]]
what = "unread_input"
names = ["rb_wdata[0]", "rb_wdata[1]", "rb_wdata[2]", "rb_wdata[3]", "rb_wdata[4]", "rb_wdata[5]", "rb_wdata[6]", "rb_wdata[7]", "rb_wdata[8]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "every register of the distributor is read-only, so a write is acknowledged and its data is not stored"

# POWER
[power]
# Activity of the first three traffic seeds of the workload run. The run's
# sixteen seeds serve the rate figure, and at gate level they take five times
# as long with the same traffic mix.
workload = "test=workload +workload_seeds=3"
