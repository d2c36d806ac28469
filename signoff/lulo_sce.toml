# Lulo-SCE sign-off configuration, flat block

include = "signoff/lulo_sce.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/lulo_sce/base"
stage_odb = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage_odb.odb"
gds = "$results/6_final.gds"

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

# Crossings between clk and pclk

[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.start_request", "apb_regs.weight_request", "config_sync.core_busy", "config_sync.core_in_reset", "config_sync.start_ack", "config_sync.weight_ack", "config_sync.luma_error_level", "config_sync.tile_error_level"]
reason = "4-phase request and acknowledge pairs and the core's status levels, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.done_toggle"]
stages = 3
reason = "done toggle, one stage longer than the core-in-reset level so that the level masks a toggle change caused by a core reset"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.columns", "apb_regs.rows", "apb_regs.threshold", "apb_regs.shift", "apb_regs.bias_word[*].value", "apb_regs.scale_word[*].value"]
to = ["config_sync.cfg_*"]
reason = "configuration held by the register file while the START request is up, copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.weight_word[*].value", "apb_regs.staged_weight_addr"]
to = ["config_sync.weight_data", "config_sync.weight_addr"]
reason = "weight word and address held while the weight request is up, taken on the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["core_reset_sync.first_stage"]
reason = "core reset pin, synchronized for assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["apb_reset_sync.first_stage"]
reason = "APB reset pin, synchronized for assertion and release"

# Netlist structure

[[allow]]
what = "constant_output"
names = ["res_tdata[7]", "res_tdata[15]", "res_tdata[23]", "res_tdata[31]", "res_tdata[39]", "res_tdata[47]", "res_tdata[55]", "res_tdata[63]"]
reason = "each channel's sign bit: requantized outputs lie between 0 and 127, so bit 7 of every byte is always 0"

[[allow]]
what = "constant_output"
names = ["desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[23]", "desc_data[31]"]
reason = "reserved descriptor bits: Lulo-SCE interface, section Ports, gives the tile index in [12:0], the row in [22:16] and the column in [30:24], and all other bits 0"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB accesses are whole 32-bit words, and Lulo-SCE interface, section Register map, ignores paddr[1:0]"
