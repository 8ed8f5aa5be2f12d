# The kit's density rules on the ECO revision's GDS, run once a release outside CI with
# --only drc. The block holds no fill: the maximum-density rules must pass, and the
# minimum-density markers give the shortfall that the chip top's fill covers.
include = "signoff/terrace_dft_eco.limits.toml"
name = "terrace_dft_eco_density"
design = "design.json"

[vars]
base = "build/terrace_dft"
layout = "build/terrace_dft_eco"

[files]
synth = "$base/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[decks]
density = true
# the extra rules run in their own configuration
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
