include = "signoff/pso_top.limits.toml"
design = "design.json"

[files]
synth = "build/pso_top/synth.v"
odb = "build/pso_top/final.odb"
gds = "build/pso_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pso_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pso_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pso_slice"
lef = "build/pso_slice/views/pso_slice.lef"
gds = "build/pso_slice/final.gds"
lib = { slow = "build/pso_slice/views/pso_slice_SS.lib", typical = "build/pso_slice/views/pso_slice_TT.lib", fast = "build/pso_slice/views/pso_slice_FF.lib" }

[[macro]]
name = "pso_stress"
lef = "build/pso_stress/views/pso_stress.lef"
gds = "build/pso_stress/final.gds"
lib = { slow = "build/pso_stress/views/pso_stress_SS.lib", typical = "build/pso_stress/views/pso_stress_TT.lib", fast = "build/pso_stress/views/pso_stress_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"
