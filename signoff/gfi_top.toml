include = "signoff/gfi_top.limits.toml"
name = "gfi_top-$revision"
design = "designs/gfi_top.json"
patience = 4

[vars]
revision = "base"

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

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "gfi_partition"
lef = "build/gfi_partition/$revision/views/gfi_partition.lef"
gds = "build/gfi_partition/$revision/results/6_final.gds"
lib = { slow = "build/gfi_partition/$revision/views/gfi_partition_slow.lib", fast = "build/gfi_partition/$revision/views/gfi_partition_fast.lib", typical = "build/gfi_partition/$revision/views/gfi_partition_typical.lib" }
