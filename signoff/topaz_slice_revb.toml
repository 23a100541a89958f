include = ["signoff/topaz_slice.limits.toml", "signoff/topaz_slice_eco.toml"]
name = "topaz_slice-revb"
design = "build/revb_eco/topaz_slice_revb.json"
patience = 2

# Revision B is the metal ECO on the signed-off revision A database. Its netlist
# is proved against the patched RTL's own synthesis.
[files]
synth = "build/flow/topaz_slice/results/asap7/topaz_slice/revb/1_2_yosys.v"
odb = "build/flow/topaz_slice/results/asap7/topaz_slice/revb/6_final.odb"
gds = "build/flow/topaz_slice/results/asap7/topaz_slice/revb/6_final.gds"

# M1 is held by the options' goal on its wire length, not by a layer entry:
# the layer entry counts each V1 via that lands on a spare's or a register's
# pin, and every new connection needs one.
#
# The equivalence proofs pair registers by name, so each spare flop that takes a
# new register is renamed to it. Master and place stay, so these names are
# excepted. Revision B's synthesis lays out every register array of revision A in
# the same words, so no other register is renamed.
[frozen]
start = "build/flow/topaz_slice/results/asap7/topaz_slice/base/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
except = ["spare_*_sdfh_*", "u_arbiter.open_row*", "u_arbiter.open_valid*",
  "u_arbiter.wait_count*", "u_alu.add_carry*", "u_front.u_fuse.add_carry*", "u_front.u_fuse.fuse_pair_carry*",
  "u_regs.carry_flag*", "rb_wdata_q*16*",
  "_51014_", "u_inflight.pending[31]$_DFF_P_", "u_alu.forward[18]$_DFF_P_"]
reason = "revision B changes only V1 and above and draws its logic from the placed spares; the excepted registers are renamed in place, and the clock pins of the ahead registers' clock gate and of two registers move to later leaves of the unchanged tree (eco/revb/skew_revb.json)"

# ECO GOALS
# A metal ECO adds, removes and moves no cell, since the spares are already
# placed. The frozen figures count a renamed register as a cell removed and one
# added, so the bounds are the 93 renamed spare flops, and no name moves.
[[goal]]
figure = "cells_added"
max = 93

[[goal]]
figure = "cells_removed"
max = 93

[[goal]]
figure = "cells_moved"
max = 0
