include = ["signoff/pwe.limits.toml", "signoff/pwe.power.toml"]
design = "$design_file"

# A run may name another copy of design.json
[vars]
design_file = "design.json"
# A working run may name an earlier stage's database
final_db = "build/flow/6_final.odb"

[files]
synth = "build/flow/1_synth.v"
odb = "$final_db"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwe_shift.sdc"]

# Port drivers and loads, and the budgets that the specification leaves open
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Outputs fixed by the bus format
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every read is a four-beat line at a 64-byte address, and every write a sector at a 16-byte address or a line of at most four beats"

# Inputs that the format leaves unused
[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]", "cmp_sec_addr[0]", "cmp_sec_addr[1]", "cmp_sec_addr[2]", "cmp_sec_addr[3]"]
reason = "an error response is SLVERR or DECERR, both with bit 1 set, and a sector address is 16-byte aligned, so its bits 3:0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into 16 chains after global placement, and scan_out leaves its tie for the last flop of each chain"

# Raw reset pins into the ring synchronizer of the core reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_config_sync.u_core_reset_sync.first_stage"]
reason = "the ring node sees the core reset pin through a two-flop synchronizer of its own"

# Reset pins into the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin clears its two-flop reset synchronizer, which releases it on its own clock"

# Reset pins in shift
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every synchronous reset from the pin while both clocks are stopped"

# Handshake flags between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.transfer_request", "u_config_sync.transfer_ack", "u_config_sync.status_request", "u_config_sync.status_ack"]
reason = "four-phase commit and status handshakes, each flag through a two-flop pwe_sync"

# Held words between the clocks
# The snapshot registers go by their output nets, the commit_* words into the core.
[[crossing]]
scheme = "qualified"
from = ["commit_key", "commit_key_id", "commit_counter_base", "commit_meta_base", "u_config_sync.transfer_refused", "u_config_sync.status_hold", "u_config_sync.dropped_hold"]
reason = "the snapshot, the refusal flag and the status words are held stable while the request that qualifies them is synchronized"
