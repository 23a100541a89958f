include = "signoff/topaz_slice.limits.toml"
name = "topaz_slice-revb"
design = "build/revb_eco/topaz_slice_revb.json"
patience = 2

# Revision B is the metal ECO on the signed-off revision A database. Its netlist
# is proved against the patched RTL's own synthesis.
[files]
synth = "build/flow/topaz_slice/results/asap7/topaz_slice/revb/1_2_yosys.v"
odb = "build/flow/topaz_slice/results/asap7/topaz_slice/revb/6_final.odb"
gds = "build/flow/topaz_slice/results/asap7/topaz_slice/revb/6_final.gds"

# M1 is held by the goal on its wire length below, not by a layer entry: the
# layer entry counts each V1 via that lands on a spare's or a register's pin,
# and every new connection needs one.
#
# The equivalence proofs pair registers by name, so each spare flop that takes a
# new register is renamed to it, and so is the one array that revision B's
# synthesis lays out in other words: the twelve bits of u_arbiter.ahead (words of
# 4 bits against 8, without their clock enable or reset). Master and place stay,
# so these names are excepted.
[frozen]
start = "build/flow/topaz_slice/results/asap7/topaz_slice/base/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
except = ["spare_*_sdfh_*", "u_arbiter.ahead*", "u_arbiter.open_row*", "u_arbiter.open_valid*",
  "u_arbiter.wait_count*", "u_alu.add_carry*", "u_front.u_fuse.add_carry*", "u_front.u_fuse.fuse_pair_carry*",
  "u_regs.carry_flag*", "rb_wdata_q*16*"]
reason = "revision B changes only V1 and above and draws its logic from the placed spares; the excepted registers are renamed in place"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/topaz_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/topaz_slice/capture.sdc"]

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
name = ["bk_*"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["in_*", "cpl_*", "rb_*", "rst_n", "scan_*", "test_mode"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.70]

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
names = ["rb_wdata[8]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "CONFIG stores bits 7:0 and STATUS reads bit 16 as the carry flag's clear, so the other bits of a write are not stored"

# POWER
[power]
workload = "test=workload"

# ECO GOALS
# A metal ECO adds, removes, moves and resizes no cell, since the spares are
# already placed. The frozen figures count a renamed register as a cell removed
# and one added, and a name that two flops trade as a cell moved, so the bounds
# are the 105 renames (93 spare flops and 12 bits of u_arbiter.ahead).
[[goal]]
figure = "cells_added"
max = 105

[[goal]]
figure = "cells_removed"
max = 105

[[goal]]
figure = "cells_moved"
max = 9

[[goal]]
figure = "cells_resized"
max = 0

# Revision A has no M1 wire, so any M1 wire would be the ECO's.
[[goal]]
figure = "wire_length_M1_um"
max = 0
