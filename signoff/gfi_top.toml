include = "signoff/gfi_top.limits.toml"
name = "gfi_top-$revision"
design = "designs/gfi_top.json"
patience = 4

[vars]
revision = "base"
partition_views = "build/gfi_partition/$revision/views"

[files]
synth = "build/gfi_top/$revision/results/1_synth.v"
odb = "build/gfi_top/$revision/results/6_final.odb"
gds = "build/gfi_top/$revision/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gfi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gfi_top_shift.sdc"]

# supply feed points
# The chip's bumps are taken as an 8 x 3 array for each supply, at the centres of a regular division of the
# outline (cells of 128.30 x 143.64 um), each moved to the nearest M9 strap of its net.
[power]
sources.VDD = [
  ["M9", 50.550, 71.820], ["M9", 180.150, 71.820], ["M9", 309.750, 71.820], ["M9", 439.350, 71.820], ["M9", 568.950, 71.820], ["M9", 698.550, 71.820], ["M9", 828.150, 71.820], ["M9", 957.750, 71.820],
  ["M9", 50.550, 215.460], ["M9", 180.150, 215.460], ["M9", 309.750, 215.460], ["M9", 439.350, 215.460], ["M9", 568.950, 215.460], ["M9", 698.550, 215.460], ["M9", 828.150, 215.460], ["M9", 957.750, 215.460],
  ["M9", 50.550, 359.100], ["M9", 180.150, 359.100], ["M9", 309.750, 359.100], ["M9", 439.350, 359.100], ["M9", 568.950, 359.100], ["M9", 698.550, 359.100], ["M9", 828.150, 359.100], ["M9", 957.750, 359.100],
]
sources.VSS = [
  ["M9", 48.550, 71.820], ["M9", 178.150, 71.820], ["M9", 307.750, 71.820], ["M9", 437.350, 71.820], ["M9", 566.950, 71.820], ["M9", 696.550, 71.820], ["M9", 826.150, 71.820], ["M9", 955.750, 71.820],
  ["M9", 48.550, 215.460], ["M9", 178.150, 215.460], ["M9", 307.750, 215.460], ["M9", 437.350, 215.460], ["M9", 566.950, 215.460], ["M9", 696.550, 215.460], ["M9", 826.150, 215.460], ["M9", 955.750, 215.460],
  ["M9", 48.550, 359.100], ["M9", 178.150, 359.100], ["M9", 307.750, 359.100], ["M9", 437.350, 359.100], ["M9", 566.950, 359.100], ["M9", 696.550, 359.100], ["M9", 826.150, 359.100], ["M9", 955.750, 359.100],
]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "gfi_partition"
lef = "$partition_views/gfi_partition.lef"
gds = "build/gfi_partition/$revision/results/6_final.gds"
lib = { slow = "$partition_views/gfi_partition_slow.lib", fast = "$partition_views/gfi_partition_fast.lib", typical = "$partition_views/gfi_partition_typical.lib" }

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped and stitched into 8 chains in layout; chain 7 is the fabric-domain chain"

# resets: raw pins reach only the two reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into u_reset_sync.u_core_sync and u_reset_sync.u_fabric_sync"

# in shift the reset synchronizers are bypassed by test_mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the domains so that the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_to_core.command_request", "u_fabric_to_core.answer_accept", "u_fabric_to_core.answer_reject", "u_fabric_to_core.done_request", "u_fabric_to_core.drop_request", "u_fabric_to_core.done_ack", "u_fabric_to_core.drop_ack"]
reason = "start handshake and event request/acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_to_core.drop_gray*"]
reason = "drop count crosses Gray-coded through u_drop_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*sweep_active*", "*core_in_reset*"]
to = ["u_fabric_to_core.u_status_sync*"]
reason = "level status (busy, core in reset) through u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_to_core.transfer_*"]
reason = "configuration transfer registers, held stable from the START write until the core copies them on the synchronized request"
