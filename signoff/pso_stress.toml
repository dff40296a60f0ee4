include = "signoff/pso_stress.limits.toml"
design = "designs/pso_stress.json"

[files]
synth = "build/pso_stress/synth.v"
odb = "build/pso_stress/final.odb"
gds = "build/pso_stress/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pso_stress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pso_stress.shift.sdc"]

# the kit's model ORs writes into the word; this one replaces it
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the bench of the top simulates the other partition too
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"
