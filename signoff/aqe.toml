include = "signoff/aqe.limits.toml"
design = "design.json"
patience = 3

# Build folders, which a run on another build can set with -D
[vars]
synth = "build/synth"
flow = "build/flow"

[files]
synth = "$synth/aqe_top.v"
def = "$flow/aqe_top_6_final.def"
gds = "$flow/results/asap7/aqe_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aqe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqe_shift.sdc"]

# CORNERS ON THE RESTRICTED LIBRARY
[[corner]]
name = "SS"
lib = ["build/lib/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
lib = ["build/lib/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
lib = ["build/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
