include = "signoff/walrus_mdm.limits.toml"
design = "design.json"
patience = 4

# the database judged: routed for sign-off (after the ECO), final before it, or an earlier stage
# while the back end is open
[vars]
stage = "routed"

[files]
synth = "build/walrus_mdm/synth.v"
odb = "build/walrus_mdm/$stage.odb"
gds = "build/walrus_mdm/$stage.gds"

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

# RTL registers that the netlist does not hold one to one. Synthesis merged the third read group
# stage with the equal low bits of the third read slot stage, naming two of the three merged flops
# after the one and the third after the other, and encoded the APB bridge's five-state machine in
# four flops. Paired by name, the rtl check reads these two registers as differing and leaves the
# registers that they feed unproved; listed here, their next states and what they feed rest on the
# check's random runs.
[[retimed]]
registers = ["u_bridge.state", "u_decoder.read_group_d"]
reason = "synthesis merged the third read group stage with the equal low bits of the third read slot stage under mixed flop names, and encoded the bridge state machine in four flops"

[power]
workload = "test=workload"
from_ns = "air_start_ns"
to_ns = "air_end_ns"

[[allow]]
what = "unread_input"
names = ["s_apb_paddr[0]", "s_apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage"]
reason = "a fall of rst_n is caught asynchronously by a two-stage reset synchroniser on clk, whose output is synchronised again in u_rst_sequence before the core reset register acts on it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage"]
reason = "the APB reset is asserted asynchronously and released through a two-stage synchroniser on pclk"

[[crossing]]
scheme = "reset"
from = ["u_rst_sequence.reset_n"]
to = ["u_bridge.u_core_reset_sync.stage"]
reason = "the core reset register sets the bridge's core reset flag through a reset synchroniser on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.core_reset_flag", "u_regs.acknowledge", "u_regs.irq_core"]
reason = "request and acknowledge of the register handshake, the core reset flag and the interrupt are single level signals with two-stage synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_addr", "u_bridge.request_wdata", "u_bridge.request_write"]
reason = "the bridge holds the access from the request until the synchronised acknowledge, and the core takes it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_bridge.s_apb_prdata"]
reason = "the core holds the read data from the acknowledge until the next request, and the bridge takes it only on the synchronised acknowledge"
