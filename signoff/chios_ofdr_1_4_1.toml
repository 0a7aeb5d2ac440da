# Release 1.4.1: STATUS.DONE and OKAY counter reads in core reset, made on the metal layers alone on Release 1.4
#
# The same locked limits and Release 1.3's goal. The design description and the sources are the Release 1.4.1 copy's
# (written by make: release-1-4-1-source), the synthesized netlist that copy's synthesis, and the layout the metal-only
# stage's on Release 1.4's routed database.

include = ["signoff/chios_ofdr.limits.toml", "signoff/power_sources.toml"]
design = "build/release_1_4_1/design.json"

# The clocks come from the SoC aligned at the pins, 2:1, and the SDC times paths between them as synchronous
related_clocks = [["clk", "aclk"]]

# Power workload, with the window of its steady part
[vars]
workload = "sustained"
from = "load_start_ns"
to = "load_end_ns"

# Release 1.3's purpose, kept: the full-load power of the sustained run at the typical corner at most 240 mW, 10.7%
# below Release 1.1's 268.8 mW, from the analysis of where the power goes (Power and slack by unit, Release 1.1 section)
[[goal]]
figure = "power_mw"
max = 240

[files]
synth = "build/chios_ofdr_1_4_1/synth.v"
def = "build/chios_ofdr_1_4_1/final.def"
gds = "build/chios_ofdr_1_4_1/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Resets
# Shift mode has no entry of its own: with scan_en high every flip-flop loads its scan input, so crossings are not
# searched there, and an entry for the synchronizer bypass would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted at any time and passed through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "AXI4-Lite reset pin, asserted at any time and passed through a two-stage synchronizer on aclk"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after the floorplan and stitches the chains after placement"

# Power on the sustained run from the sweep's first strobe to its last sample. Every run of the copy's bench reads its
# cases from the copy, so the run is named by its plusargs.
[power]
workload = "+test=$workload +cases=build/release_1_4_1/src/tests/cases/"
from_ns = "$from"
to_ns = "$to"

# Port bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and window word is 32 bits wide and word aligned, so address bits 1:0 are ignored as the interface states"

# The change keeps Release 1.4's base layers, clock tree, ports, pins and outline, and the top metal layers. Its new
# wires run on Metal2 and Metal3 alone, but the nets that it touches are routed again there, and 24 of them lose the
# Via3 to Metal5 segments that they had, so those layers are not kept.
[frozen]
start = "build/chios_ofdr_1_4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
