include = ["signoff/topaz_auc.limits.toml", "signoff/topaz_auc_eco.toml"]
name = "topaz_auc-revb_carry"
design = "build/revb_carry_top/topaz_auc_revb_carry.json"
patience = 3

# revb_carry changes only the slice, with the carry flag alone. The top's
# database is revision A's, read with the revb_carry slice's views and merged
# with its GDS. The distributor keeps its revision A database and views.
[vars]
dist = "build/flow/topaz_dist/results/asap7/topaz_dist/base"
slice = "build/flow/topaz_slice/results/asap7/topaz_slice/revb_carry"
dist_views = "build/flow/views/topaz_dist"
slice_views = "build/revb_carry_top/views/topaz_slice"
slice_report = "build/signoff_revb_carry_slice/report.json"

[files]
synth = "build/flow/topaz_auc/results/asap7/topaz_auc/revb_carry/1_2_yosys.v"
odb = "build/flow/topaz_auc/results/asap7/topaz_auc/revb_carry/6_final.odb"
gds = "build/flow/topaz_auc/results/asap7/topaz_auc/revb_carry/6_final.gds"
