include = "signoff/gfi_partition.limits.toml"
name = "gfi_partition-$revision"
design = "designs/gfi_partition.json"

[vars]
revision = "base"

[files]
synth = "build/gfi_partition/$revision/results/1_synth.v"
odb = "build/gfi_partition/$revision/results/6_final.odb"
gds = "build/gfi_partition/$revision/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gfi_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gfi_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# the stream input's ready follows the arriving header in the same cycle, and its spine stage sits at the
# partition's edge, so the top keeps 200 ps on each side of that path
[[timing.port]]
name = "stream_in_*"
modes = ["func"]
input_ns = [0.02, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# partition port budgets, from the top's plan: every data port meets a spine register in the same cycle, and
# the top keeps 500 ps of the cycle for its wire and register
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH scan flops after the floorplan and stitched into 16 chains after global placement; the RTL ties scan_out low"
