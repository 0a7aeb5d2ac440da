# Release 1.1 frame skip: sign-off of the functional ECO on the Release 1.0 layout
#
# The same locked limits as Release 1.0. The synthesized netlist is the patched copy's, the layout is the ECO's, and
# the design description is the copy's, with paths from the project's root (written by make: frame-skip-source).

include = ["signoff/chios_ofdr.limits.toml", "signoff/power_sources.toml"]
design = "build/frame_skip/design.json"

# The clocks come from the SoC aligned at the pins, 2:1, and the SDC times paths between them as synchronous
related_clocks = [["clk", "aclk"]]

# Power workload, with the window of its steady part
[vars]
workload = "sustained"
from = "load_start_ns"
to = "load_end_ns"

# The ECO's own targets, against the counts of its plan (the Release 1.1 document, section Netlist difference): 697
# cells added (26 flip-flops, 382 copied gates, 12 ties, 248 isolation buffers and 29 cells of the repair), 179
# removed and 1,409 nets routed again, each bound at the plan plus 25% for a different synthesis of the copy and what
# the repair and the router may add. No start cell moves or changes size: the stage holds every start cell out of the
# repair.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 870

[[goal]]
figure = "cells_removed"
max = 225

[[goal]]
figure = "nets_rerouted"
max = 1760

[files]
synth = "build/frame_skip/synth.v"
def = "build/frame_skip/final.def"
gds = "build/frame_skip/final.gds"

# The start is the Release 1.0 final layout that the ECO opens, which make builds from the committed 1.0 flow. Ports,
# pins, their order, the outline and the place of every start cell are kept. The clock tree is left out, because the
# new flip-flops are new sinks on existing leaves. The except list holds the logic cells that the patch removes, which
# scripts/eco_diff.py found unloaded once the changed register inputs took their new cones (the ECO's gate checks that
# this list equals the patch's). Fill and decaps, which the stage takes out and places again, are not counted.
[frozen]
start = "build/chios_ofdr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "logic cells that the frame skip patch leaves unloaded once the changed register inputs take their new cones, and removes"
except = [
    "_1350_",
    "_1353_",
    "fanout36464",
    "fanout36547",
    "fanout36548",
    "g_engine_b.u_fft_b.u_result_control._1291_",
    "g_engine_b.u_fft_b.u_result_control._1292_",
    "g_engine_b.u_fft_b.u_result_control._1293_",
    "g_engine_b.u_fft_b.u_result_control._1294_",
    "g_engine_b.u_fft_b.u_result_control._1295_",
    "g_engine_b.u_fft_b.u_result_control._1296_",
    "g_engine_b.u_fft_b.u_result_control._1297_",
    "g_engine_b.u_fft_b.u_result_control._1298_",
    "g_engine_b.u_fft_b.u_result_control._1299_",
    "g_engine_b.u_fft_b.u_result_control._1300_",
    "g_engine_b.u_fft_b.u_result_control._1301_",
    "g_engine_b.u_fft_b.u_result_control._1302_",
    "g_engine_b.u_fft_b.u_result_control._1303_",
    "g_engine_b.u_fft_b.u_result_control._1349_",
    "g_engine_b.u_fft_b.u_result_control._1350_",
    "g_engine_b.u_fft_b.u_result_control._1424_",
    "g_engine_b.u_fft_b.u_result_control._1425_",
    "g_engine_b.u_fft_b.u_result_control._1426_",
    "g_engine_b.u_fft_b.u_result_control._1427_",
    "g_engine_b.u_fft_b.u_result_control._1428_",
    "g_engine_b.u_fft_b.u_result_control._1429_",
    "g_engine_b.u_fft_b.u_result_control._1439_",
    "g_engine_b.u_fft_b.u_result_control._1448_",
    "rebuffer23416",
    "rebuffer23678",
    "rebuffer23681",
    "rebuffer31767",
    "u_axi._1278_",
    "u_axi._1284_",
    "u_axi._1287_",
    "u_axi._1289_",
    "u_axi._1298_",
    "u_axi._1300_",
    "u_axi._1301_",
    "u_axi._1303_",
    "u_axi._1304_",
    "u_axi._1305_",
    "u_axi._1306_",
    "u_axi._1307_",
    "u_axi._1308_",
    "u_axi._1309_",
    "u_axi._1310_",
    "u_axi._1312_",
    "u_axi._1316_",
    "u_axi._1317_",
    "u_axi._1319_",
    "u_axi._1321_",
    "u_axi._1322_",
    "u_axi._1323_",
    "u_axi._1324_",
    "u_axi._1325_",
    "u_axi._1326_",
    "u_axi._1327_",
    "u_axi._1328_",
    "u_axi._1329_",
    "u_axi._1330_",
    "u_axi._1331_",
    "u_axi._1332_",
    "u_axi._1333_",
    "u_axi._1334_",
    "u_axi._1335_",
    "u_axi._1336_",
    "u_axi._1337_",
    "u_axi._1338_",
    "u_axi._1339_",
    "u_axi._1340_",
    "u_axi._1341_",
    "u_axi._1342_",
    "u_axi._1343_",
    "u_axi._1344_",
    "u_axi._1345_",
    "u_axi._1346_",
    "u_axi._1347_",
    "u_axi._1348_",
    "u_axi._1349_",
    "u_axi._1350_",
    "u_axi._1351_",
    "u_axi._1352_",
    "u_axi._1353_",
    "u_axi._1354_",
    "u_axi._1355_",
    "u_axi._1356_",
    "u_axi._1357_",
    "u_axi._1358_",
    "u_axi._1359_",
    "u_axi._1360_",
    "u_axi._1361_",
    "u_axi._1362_",
    "u_axi._1363_",
    "u_axi._1364_",
    "u_axi._1365_",
    "u_axi._1366_",
    "u_axi._1367_",
    "u_axi._1368_",
    "u_axi._1369_",
    "u_axi._1370_",
    "u_axi._1371_",
    "u_axi._1372_",
    "u_axi._1373_",
    "u_axi._1374_",
    "u_axi._1375_",
    "u_axi._1376_",
    "u_axi._1377_",
    "u_axi._1378_",
    "u_axi._1379_",
    "u_axi._1380_",
    "u_axi._1381_",
    "u_axi._1382_",
    "u_axi._1383_",
    "u_axi._1384_",
    "u_axi._1385_",
    "u_axi._1386_",
    "u_axi._1387_",
    "u_axi._1388_",
    "u_axi._1389_",
    "u_axi._1390_",
    "u_axi._1391_",
    "u_axi._1392_",
    "u_axi._1393_",
    "u_axi._1394_",
    "u_axi._1395_",
    "u_axi._1396_",
    "u_axi._1397_",
    "u_axi._1398_",
    "u_axi._1399_",
    "u_axi._1400_",
    "u_axi._1401_",
    "u_axi._1402_",
    "u_axi._1403_",
    "u_axi._1404_",
    "u_axi._1405_",
    "u_axi._1406_",
    "u_axi._1407_",
    "u_axi._1408_",
    "u_axi._1409_",
    "u_axi._1410_",
    "u_axi._1411_",
    "u_axi._1412_",
    "u_axi._1413_",
    "u_axi._1414_",
    "u_axi._1415_",
    "u_axi._1416_",
    "u_axi._1417_",
    "u_axi._1418_",
    "u_axi._1419_",
    "u_axi._1420_",
    "u_axi._1421_",
    "u_axi._1422_",
    "u_axi._1423_",
    "u_fft_a.u_result_control._1211_",
    "u_fft_a.u_result_control._1212_",
    "u_fft_a.u_result_control._1213_",
    "u_fft_a.u_result_control._1214_",
    "u_fft_a.u_result_control._1215_",
    "u_fft_a.u_result_control._1216_",
    "u_fft_a.u_result_control._1217_",
    "u_fft_a.u_result_control._1218_",
    "u_fft_a.u_result_control._1219_",
    "u_fft_a.u_result_control._1220_",
    "u_fft_a.u_result_control._1221_",
    "u_fft_a.u_result_control._1222_",
    "u_fft_a.u_result_control._1223_",
    "u_fft_a.u_result_control._1224_",
    "u_fft_a.u_result_control._1225_",
    "u_fft_a.u_result_control._1226_",
    "u_fft_a.u_result_control._1227_",
    "u_fft_a.u_result_control._1228_",
    "u_fft_a.u_result_control._1229_",
    "u_fft_a.u_result_control._1230_",
    "u_fft_a.u_result_control._1231_",
    "u_fft_a.u_result_control._1233_",
    "u_fft_a.u_result_control._1261_",
    "u_fft_a.u_result_control._1468_",
    "u_fft_a.u_result_control._1469_",
]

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
workload = "+test=$workload +cases=build/frame_skip/src/tests/cases/"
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
