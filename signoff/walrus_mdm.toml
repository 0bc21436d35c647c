include = "signoff/walrus_mdm.limits.toml"
design = "design.json"
patience = 4

# the database judged: routed for sign-off, placed while the back end is open
[vars]
stage = "routed"

[files]
synth = "build/walrus_mdm/synth.v"
odb = "build/walrus_mdm/$stage.odb"
gds = "build/walrus_mdm/routed.gds"

# kit macros of the new release
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
from_ns = "air_start_ns"
to_ns = "air_end_ns"

[[allow]]
what = "unread_input"
names = ["s_apb_paddr[0]", "s_apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"
