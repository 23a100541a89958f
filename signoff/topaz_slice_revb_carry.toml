include = ["signoff/topaz_slice.limits.toml", "signoff/topaz_slice_eco.toml"]
name = "topaz_slice-revb_carry"
design = "build/revb_carry_eco/topaz_slice_revb_carry.json"
patience = 2

# revb_carry is the metal ECO of the carry flag alone on the signed-off
# revision A database. Its netlist is proved against the patched RTL's own
# synthesis.
[files]
synth = "build/flow/topaz_slice/results/asap7/topaz_slice/revb_carry/1_2_yosys.v"
odb = "build/flow/topaz_slice/results/asap7/topaz_slice/revb_carry/6_final.odb"
gds = "build/flow/topaz_slice/results/asap7/topaz_slice/revb_carry/6_final.gds"

# As in revb, M1 is held by the options' goal on its wire length, and each spare
# flop that takes a new register is renamed to it in place. The carry flag's
# synthesis also lays out nine bits of u_inflight.alloc_ptr in other words than
# revision A's, which take their names in place too.
[frozen]
start = "build/flow/topaz_slice/results/asap7/topaz_slice/base/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
except = ["spare_*_sdfh_*", "u_inflight.alloc_ptr*", "u_alu.add_carry*", "u_front.u_fuse.add_carry*", "u_front.u_fuse.fuse_pair_carry*",
  "u_regs.carry_flag*", "rb_wdata_q*16*"]
reason = "revb_carry changes only V1 and above and draws its logic from the placed spares; the excepted registers are renamed in place"

# ECO GOALS
# The frozen figures count a renamed register as a cell removed and one added,
# and a name that another flop takes as a cell moved, so the bounds are the 14
# renames (5 spare flops and 9 bits of u_inflight.alloc_ptr), three of whose
# names (alloc_ptr[1][0] to [1][2]) other bits take.
[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_moved"
max = 3
