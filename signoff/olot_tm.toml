include = "signoff/olot_tm.limits.toml"
design = "designs/olot_tm.json"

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

[[macro]]
name = "qm_slice"
lef = "build/qm_slice/abstract/qm_slice.lef"
lib = { slow = "build/qm_slice/abstract/qm_slice_slow.lib", typical = "build/qm_slice/abstract/qm_slice_typ.lib", fast = "build/qm_slice/abstract/qm_slice_fast.lib" }

[files]
synth = "build/olot_tm/synth/synth.v"
def = "build/olot_tm/placed.def"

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
