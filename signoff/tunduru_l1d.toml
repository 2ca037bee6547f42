# Tunduru-L1D sign-off configuration
include = "signoff/tunduru_l1d.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tunduru_l1d/base/1_synth.v"
odb = "build/flow/results/asap7/tunduru_l1d/base/6_final.odb"
gds = "build/flow/results/asap7/tunduru_l1d/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Kit macros with own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the project's scan script after synthesis; scan_out is tied low in the RTL"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "outside reset pins, each synchronised into every domain that uses it"
