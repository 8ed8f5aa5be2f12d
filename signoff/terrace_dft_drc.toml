# The kit's extra DRC rules on the base revision's GDS, run once a release outside CI with
# --only drc, because the main configuration leaves them out above 10,000 cells.
include = "signoff/terrace_dft.limits.toml"
name = "terrace_dft"
design = "design.json"
# The extra rules ran over 180 minutes on release 3.4 (single thread, about 9.3 GB) and the
# command stopped them at its default time-out; three times that gives them room.
patience = 3

[vars]
layout = "build/terrace_dft"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
