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

# Port budgets of stress, derived from the top's structure (the floorplan
# description, Partition port budgets). They are the project's, not locked.
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["lane*", "rst_n", "orbit_load", "frame_*", "wear_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_data*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["cfg_rdata*", "status_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
