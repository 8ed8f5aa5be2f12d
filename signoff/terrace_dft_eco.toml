include = "signoff/terrace_dft.limits.toml"
name = "terrace_dft_eco"
design = "design.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
base = "build/terrace_dft"
layout = "build/terrace_dft_eco"

# the ECO changes no logic, so the base netlist stays the reference
[files]
synth = "$base/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/terrace_dft_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/terrace_dft_eco_shift.sdc"]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and reg_clk trees"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "OKAY and SLVERR both have bit 0 low, and these read data bits are zero in every register of the map"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[3]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no register has a bit in these write data positions or in byte 3"

[frozen]
start = "$base/6_final.def"
# pins and pin_order are left out, since the carrier pins move to the south edge
keep = ["clock_tree", "outline", "logic", "placement", "ports"]
# the buffers and inverter pairs between the carrier registers and the old pins on the east edge
except = [
    "input9064", "load_slew14072", "load_slew14074", "load_slew14078", "load_slew14079",
    "load_slew14080", "load_slew14081", "max_length14075", "max_length14076", "max_length14082",
    "max_length14085", "max_length14088", "max_length14092", "max_length14096", "output9174",
    "output9175", "output9176", "output9177", "output9178", "output9179", "output9180",
    "output9181", "output9182", "output9183", "output9184", "output9185", "output9186",
    "output9187", "output9188", "output9189", "output9190", "output9191", "output9192",
    "output9193", "output9194", "output9195", "output9196", "output9197", "output9198",
    "output9199", "output9200", "output9201", "output9202", "output9203", "output9204",
    "output9205", "output9206", "output9207", "output9208", "output9209", "output9210",
    "output9211", "output9212", "output9213", "output9214", "output9215", "rebuffer1502",
    "rebuffer1507", "rebuffer1537", "rebuffer1543", "rebuffer1544", "rebuffer1547", "rebuffer1551",
    "rebuffer1559", "rebuffer1560", "rebuffer1561", "rebuffer1565", "rebuffer1567", "rebuffer1570",
    "rebuffer16874", "rebuffer16875", "rebuffer16876", "rebuffer18478", "rebuffer18479",
    "rebuffer18480", "rebuffer18483", "rebuffer18484", "rebuffer18486", "rebuffer18487",
    "u_carrier_output/_2834_", "u_carrier_output/_2841_", "u_carrier_output/_2851_",
    "u_carrier_output/_2853_", "u_carrier_output/_2854_", "u_carrier_output/_2855_",
    "u_carrier_output/_2856_", "u_carrier_output/_2858_"
]
reason = "the carrier pins move to the south edge of the west arm, so the repeaters along their old route to the east edge are removed and the port buffers and repeaters are built again for the new pins"

[power]
# the chip grid's TopMetal2 lines continue the straps past the die edge, so each strap is fed at its ends there, and a strap beside the notch at its west end alone
sources.VDD = [
    ["TopMetal2", 4, 36],
    ["TopMetal2", 4, 116],
    ["TopMetal2", 4, 196],
    ["TopMetal2", 4, 276],
    ["TopMetal2", 4, 356],
    ["TopMetal2", 4, 436],
    ["TopMetal2", 4, 516],
    ["TopMetal2", 4, 596],
    ["TopMetal2", 4, 676],
    ["TopMetal2", 4, 756],
    ["TopMetal2", 4, 836],
    ["TopMetal2", 4, 916],
    ["TopMetal2", 4, 996],
    ["TopMetal2", 4, 1076], ["TopMetal2", 2915.84, 1076],
    ["TopMetal2", 4, 1156], ["TopMetal2", 2915.84, 1156],
    ["TopMetal2", 4, 1236], ["TopMetal2", 2915.84, 1236],
    ["TopMetal2", 4, 1316], ["TopMetal2", 2915.84, 1316],
    ["TopMetal2", 4, 1396], ["TopMetal2", 2915.84, 1396],
    ["TopMetal2", 4, 1476], ["TopMetal2", 2915.84, 1476],
    ["TopMetal2", 4, 1556], ["TopMetal2", 2915.84, 1556],
    ["TopMetal2", 4, 1636], ["TopMetal2", 2915.84, 1636],
    ["TopMetal2", 4, 1716], ["TopMetal2", 2915.84, 1716],
    ["TopMetal2", 4, 1796], ["TopMetal2", 2915.84, 1796],
    ["TopMetal2", 4, 1876], ["TopMetal2", 2915.84, 1876],
]
sources.VSS = [
    ["TopMetal2", 4, 20],
    ["TopMetal2", 4, 100],
    ["TopMetal2", 4, 180],
    ["TopMetal2", 4, 260],
    ["TopMetal2", 4, 340],
    ["TopMetal2", 4, 420],
    ["TopMetal2", 4, 500],
    ["TopMetal2", 4, 580],
    ["TopMetal2", 4, 660],
    ["TopMetal2", 4, 740],
    ["TopMetal2", 4, 820],
    ["TopMetal2", 4, 900],
    ["TopMetal2", 4, 980],
    ["TopMetal2", 4, 1060], ["TopMetal2", 2915.84, 1060],
    ["TopMetal2", 4, 1140], ["TopMetal2", 2915.84, 1140],
    ["TopMetal2", 4, 1220], ["TopMetal2", 2915.84, 1220],
    ["TopMetal2", 4, 1300], ["TopMetal2", 2915.84, 1300],
    ["TopMetal2", 4, 1380], ["TopMetal2", 2915.84, 1380],
    ["TopMetal2", 4, 1460], ["TopMetal2", 2915.84, 1460],
    ["TopMetal2", 4, 1540], ["TopMetal2", 2915.84, 1540],
    ["TopMetal2", 4, 1620], ["TopMetal2", 2915.84, 1620],
    ["TopMetal2", 4, 1700], ["TopMetal2", 2915.84, 1700],
    ["TopMetal2", 4, 1780], ["TopMetal2", 2915.84, 1780],
    ["TopMetal2", 4, 1860], ["TopMetal2", 2915.84, 1860],
    ["TopMetal2", 4, 1940], ["TopMetal2", 2915.84, 1940],
]
