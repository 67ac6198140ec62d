# ------------------------------------------------------------------
# bauru_cls_eco_drc_extra.toml
# Late change revision's DRC with the kit's extra rules
# ------------------------------------------------------------------

# Run with --only drc. The release configuration leaves the extra rules
# out, since they take over an hour on this die, so they are run on
# the late change's GDS apart from it.
include  = ["signoff/bauru_cls.limits.toml", "signoff/bauru_cls.power.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/bauru_cls/9_eco.v"
def   = "build/bauru_cls_eco/revision.def"
gds   = "build/bauru_cls_eco/bauru_cls_eco.gds"

[[mode]]
name = "func"
sdc  = ["eco/func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
extra_rules = true
