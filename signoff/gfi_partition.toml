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
