include = "signoff/cpr_subcarrier.limits.toml"
design = "designs/cpr_subcarrier.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/cpr_subcarrier/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_subcarrier/shift.sdc"]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# root clock gate enable, 70% inside
[[timing.port]]
name = "active"
input_pct = [0, 30]

# every other port, 35% inside, scan ports in shift too
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the partition is tested where it stands, so the top's monitor SRAMs are in its bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH at the floorplan and stitched into four chains after global placement"

[files]
synth = "build/cpr_subcarrier/1_synth.v"
odb = "build/cpr_subcarrier/final.odb"
gds = "build/cpr_subcarrier/final.gds"
