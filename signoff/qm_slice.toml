include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's flow memories, only for the bench, which tests the partition in place
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[files]
synth = "build/qm_slice/synth/synth.v"
def = "build/qm_slice/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/qm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops after the floorplan, and the chains are stitched after the first global placement"

# partition port budgets, 60% of the period outside the partition, before the rebudget
[[timing.port]]
name = ["enq_*", "del_*", "csr_*", "deq_*", "seg_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 5.217]
output_ns = [0.0, 5.217]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 5.217]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.174]
output_ns = [0.0, 2.174]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
