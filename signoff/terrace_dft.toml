include = "signoff/terrace_dft.limits.toml"
design = "design.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
layout = "build/terrace_dft"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/terrace_dft_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/terrace_dft_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode both resets reach their flip-flops straight from the pins, held by the tester"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers"
