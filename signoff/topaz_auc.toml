include = "signoff/topaz_auc.limits.toml"
design = "design.json"
patience = 3

[vars]
dist = "build/flow/topaz_dist/results/asap7/topaz_dist/base"
slice = "build/flow/topaz_slice/results/asap7/topaz_slice/base"
dist_views = "build/flow/views/topaz_dist"
slice_views = "build/flow/views/topaz_slice"

[files]
synth = "build/flow/topaz_auc/results/asap7/topaz_auc/base/1_2_yosys.v"
odb = "build/flow/topaz_auc/results/asap7/topaz_auc/base/6_final.odb"
gds = "build/flow/topaz_auc/results/asap7/topaz_auc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/topaz_auc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_auc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/topaz_auc/capture.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["clk_reg_en"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["upd_*", "cpl_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["bk*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pt_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["axil_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

# MACROS
# The partitions' LEFs are those that the top reads, with M5 obstructed only
# along the north and south edges and a routing blockage over the rest
# (flow/topaz_auc/partition_lef.py).
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "topaz_dist"
lef = "$dist_views/topaz_dist_top.lef"
gds = "$dist/6_final.gds"
lib = { slow = "$dist_views/topaz_dist_slow.lib", typical = "$dist_views/topaz_dist_typ.lib", fast = "$dist_views/topaz_dist_fast.lib" }

[[macro]]
name = "topaz_slice"
lef = "$slice_views/topaz_slice_top.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice_views/topaz_slice_slow.lib", typical = "$slice_views/topaz_slice_typ.lib", fast = "$slice_views/topaz_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and scan_out is tied low in the RTL"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous and active low, each synchronized by two flops on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift", "capture"]
reason = "in scan test the tester drives both resets on the test clock, and the synchronizer flops are members of a scan chain"

# POWER
[power]
# Activity of the first three traffic seeds of the workload run. The run's
# sixteen seeds serve the rate figure, and at gate level they take five times
# as long with the same traffic mix.
workload = "test=workload +workload_seeds=3"
