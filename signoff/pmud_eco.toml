include = "signoff/pmud.limits.toml"
name = "pmud-eco"
design = "$eco/src/design.json"

[vars]
eco = "build/pmud_eco"

[[macro]]
name = "fakeram7_64x256"
model = ["$eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$eco/src/tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; with scan_en low each one loads its D input"
