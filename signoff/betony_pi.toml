include = "signoff/betony_pi.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/betony_pi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/betony_pi.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the kit ships only an empty stub of this one
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[files]
synth = "build/betony_pi/synth.v"
def = "build/betony_pi/final.def"
gds = "build/betony_pi/final.gds"
