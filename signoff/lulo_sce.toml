# Lulo-SCE sign-off configuration, flat block

include = "signoff/lulo_sce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lulo_sce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lulo_sce/base/6_final.odb"
gds = "build/flow/results/asap7/lulo_sce/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/lulo_sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lulo_sce_shift.sdc"]

# Macros: the kit's views, the project's simulation models

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Scan added after synthesis

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# Power

[power]
workload = "test=workload"
