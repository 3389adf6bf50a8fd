include = "signoff/olot_tm.limits.toml"
design = "designs/olot_tm.json"
# The longest step of the top's earlier runs took 18 minutes, well inside the stock time-outs.
patience = 1

# The routed top and the routed partition's views. The landing checks place the top on views of the placed
# partition, in a folder of their own (-D top=build/olot_tm_early -D partition_views=build/qm_slice/abstract).
[vars]
top = "build/olot_tm"
partition_views = "build/qm_slice/views"

# The kit's extra DRC rules are left to the partition, whose run passes them. On a level of over 10,000 cells the
# command's release run takes the main rules alone, and two of the extra decks, run flat on one thread, did not end
# in 5 hours on the 10.7 mm2 strip.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
# The top's TopMetal2 straps run the length of the strip and are fed at their ends on the east and west edges.
# Written by flow/olot_tm/feed_points.py from the top's DEF.
sources.VDD = [
  ["TopMetal2", 1.00, 42.06], ["TopMetal2", 1.00, 87.06], ["TopMetal2", 1.00, 132.06], ["TopMetal2", 1.00, 177.06],
  ["TopMetal2", 1.00, 222.06], ["TopMetal2", 1.00, 267.06], ["TopMetal2", 1.00, 312.06], ["TopMetal2", 1.00, 357.06],
  ["TopMetal2", 1.00, 402.06], ["TopMetal2", 1.00, 447.06], ["TopMetal2", 1.00, 492.06], ["TopMetal2", 1.00, 537.06],
  ["TopMetal2", 1.00, 582.06], ["TopMetal2", 1.00, 627.06], ["TopMetal2", 1.00, 672.06], ["TopMetal2", 1.00, 717.06],
  ["TopMetal2", 1.00, 762.06], ["TopMetal2", 1.00, 807.06], ["TopMetal2", 1.00, 852.06], ["TopMetal2", 1.00, 897.06],
  ["TopMetal2", 1.00, 942.06], ["TopMetal2", 1.00, 987.06], ["TopMetal2", 1.00, 1032.06], ["TopMetal2", 1.00, 1077.06],
  ["TopMetal2", 1.00, 1122.06], ["TopMetal2", 1.00, 1167.06], ["TopMetal2", 1.00, 1212.06], ["TopMetal2", 1.00, 1257.06],
  ["TopMetal2", 1.00, 1302.06], ["TopMetal2", 1.00, 1347.06], ["TopMetal2", 1.00, 1392.06], ["TopMetal2", 1.00, 1437.06],
  ["TopMetal2", 1.00, 1482.06], ["TopMetal2", 1.00, 1527.06], ["TopMetal2", 6779.00, 42.06], ["TopMetal2", 6779.00, 87.06],
  ["TopMetal2", 6779.00, 132.06], ["TopMetal2", 6779.00, 177.06], ["TopMetal2", 6779.00, 222.06], ["TopMetal2", 6779.00, 267.06],
  ["TopMetal2", 6779.00, 312.06], ["TopMetal2", 6779.00, 357.06], ["TopMetal2", 6779.00, 402.06], ["TopMetal2", 6779.00, 447.06],
  ["TopMetal2", 6779.00, 492.06], ["TopMetal2", 6779.00, 537.06], ["TopMetal2", 6779.00, 582.06], ["TopMetal2", 6779.00, 627.06],
  ["TopMetal2", 6779.00, 672.06], ["TopMetal2", 6779.00, 717.06], ["TopMetal2", 6779.00, 762.06], ["TopMetal2", 6779.00, 807.06],
  ["TopMetal2", 6779.00, 852.06], ["TopMetal2", 6779.00, 897.06], ["TopMetal2", 6779.00, 942.06], ["TopMetal2", 6779.00, 987.06],
  ["TopMetal2", 6779.00, 1032.06], ["TopMetal2", 6779.00, 1077.06], ["TopMetal2", 6779.00, 1122.06], ["TopMetal2", 6779.00, 1167.06],
  ["TopMetal2", 6779.00, 1212.06], ["TopMetal2", 6779.00, 1257.06], ["TopMetal2", 6779.00, 1302.06], ["TopMetal2", 6779.00, 1347.06],
  ["TopMetal2", 6779.00, 1392.06], ["TopMetal2", 6779.00, 1437.06], ["TopMetal2", 6779.00, 1482.06], ["TopMetal2", 6779.00, 1527.06],
]
sources.VSS = [
  ["TopMetal2", 1.00, 19.56], ["TopMetal2", 1.00, 64.56], ["TopMetal2", 1.00, 109.56], ["TopMetal2", 1.00, 154.56],
  ["TopMetal2", 1.00, 199.56], ["TopMetal2", 1.00, 244.56], ["TopMetal2", 1.00, 289.56], ["TopMetal2", 1.00, 334.56],
  ["TopMetal2", 1.00, 379.56], ["TopMetal2", 1.00, 424.56], ["TopMetal2", 1.00, 469.56], ["TopMetal2", 1.00, 514.56],
  ["TopMetal2", 1.00, 559.56], ["TopMetal2", 1.00, 604.56], ["TopMetal2", 1.00, 649.56], ["TopMetal2", 1.00, 694.56],
  ["TopMetal2", 1.00, 739.56], ["TopMetal2", 1.00, 784.56], ["TopMetal2", 1.00, 829.56], ["TopMetal2", 1.00, 874.56],
  ["TopMetal2", 1.00, 919.56], ["TopMetal2", 1.00, 964.56], ["TopMetal2", 1.00, 1009.56], ["TopMetal2", 1.00, 1054.56],
  ["TopMetal2", 1.00, 1099.56], ["TopMetal2", 1.00, 1144.56], ["TopMetal2", 1.00, 1189.56], ["TopMetal2", 1.00, 1234.56],
  ["TopMetal2", 1.00, 1279.56], ["TopMetal2", 1.00, 1324.56], ["TopMetal2", 1.00, 1369.56], ["TopMetal2", 1.00, 1414.56],
  ["TopMetal2", 1.00, 1459.56], ["TopMetal2", 1.00, 1504.56], ["TopMetal2", 6779.00, 19.56], ["TopMetal2", 6779.00, 64.56],
  ["TopMetal2", 6779.00, 109.56], ["TopMetal2", 6779.00, 154.56], ["TopMetal2", 6779.00, 199.56], ["TopMetal2", 6779.00, 244.56],
  ["TopMetal2", 6779.00, 289.56], ["TopMetal2", 6779.00, 334.56], ["TopMetal2", 6779.00, 379.56], ["TopMetal2", 6779.00, 424.56],
  ["TopMetal2", 6779.00, 469.56], ["TopMetal2", 6779.00, 514.56], ["TopMetal2", 6779.00, 559.56], ["TopMetal2", 6779.00, 604.56],
  ["TopMetal2", 6779.00, 649.56], ["TopMetal2", 6779.00, 694.56], ["TopMetal2", 6779.00, 739.56], ["TopMetal2", 6779.00, 784.56],
  ["TopMetal2", 6779.00, 829.56], ["TopMetal2", 6779.00, 874.56], ["TopMetal2", 6779.00, 919.56], ["TopMetal2", 6779.00, 964.56],
  ["TopMetal2", 6779.00, 1009.56], ["TopMetal2", 6779.00, 1054.56], ["TopMetal2", 6779.00, 1099.56], ["TopMetal2", 6779.00, 1144.56],
  ["TopMetal2", 6779.00, 1189.56], ["TopMetal2", 6779.00, 1234.56], ["TopMetal2", 6779.00, 1279.56], ["TopMetal2", 6779.00, 1324.56],
  ["TopMetal2", 6779.00, 1369.56], ["TopMetal2", 6779.00, 1414.56], ["TopMetal2", 6779.00, 1459.56], ["TopMetal2", 6779.00, 1504.56],
]

[[macro]]
name = "qm_slice"
lef = "$partition_views/qm_slice.lef"
lib = { slow = "$partition_views/qm_slice_slow.lib", typical = "$partition_views/qm_slice_typ.lib", fast = "$partition_views/qm_slice_fast.lib" }
gds = "build/qm_slice/results/ihp-sg13g2/qm_slice/base/6_final.gds"
report = "build/signoff_full/qm_slice/report.json"

[files]
synth = "$top/synth/synth.v"
def = "$top/routed.def"
gds = "$top/results/ihp-sg13g2/olot_tm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/olot_tm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olot_tm.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops after the floorplan, and the chains are stitched after the first global placement"

# scan ports in functional mode, a quarter of their clock's period, as in shift mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.174]
output_ns = [0.0, 2.174]

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned and at most 16 bits wide, so address bits 1 and 0 and write data bits 31 to 16 reach no register"

# crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.acknowledge", "u_scheduler.init_done"]
reason = "the bridge's four-phase request and acknowledge, and the core's initialisation-done level that STATUS reads in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write"]
reason = "loaded by the bridge only at the edge that raises the request and not reset, so steady whenever the synchronised request can be high (presetn outlasts the request's fall through the synchroniser); copied by the core into its own registers when it starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata", "u_registers.response_error"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "loaded by the core before it raises the acknowledge and held until the request has fallen, and not reset, so rst_n cannot change them; taken by the bridge only while the synchronised acknowledge is high, whose synchroniser the core reset clears at once"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core's two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb.u_acknowledge_sync.stage1", "u_apb.u_acknowledge_sync.stage2"]
modes = ["func"]
reason = "the core reset clears the bridge's acknowledge synchroniser at once, so that no access completes on an acknowledge that the reset has taken back; its release is harmless, because the acknowledge and both stages are low from the assertion until an access after initialisation"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through the bridge's two-stage synchroniser"
