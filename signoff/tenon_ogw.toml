# Tenon-OGW sign-off configuration
include = ["signoff/tenon_ogw.limits.toml", "signoff/tenon_ogw.bumps.toml"]
design = "design.json"
patience = 3

# Database: the final one, or an earlier stage's with -D database=3_place while the flow runs
[vars]
database = "6_final"

[files]
synth = "build/flow/results/asap7/tenon_ogw/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tenon_ogw/base/$database.odb"
gds = "build/flow/results/asap7/tenon_ogw/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# Macros and their behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/ogw_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/ogw_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/ogw_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into sixteen chains after global placement"

[power]
workload = "test=workload"
