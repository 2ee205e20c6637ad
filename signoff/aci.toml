include = "signoff/aci.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder; another run is signed off with -D work=FOLDER
[vars]
work = "build/aci"

[files]
synth = "$work/results/asap7/aci/base/1_2_yosys.v"
odb = "$work/results/asap7/aci/base/6_final.odb"
gds = "$work/results/asap7/aci/base/6_final.gds"

# modes, the main one first
[[mode]]
name = "wide"
sdc = ["constraints/wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
workload = "test=workload"
