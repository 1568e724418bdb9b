include = "signoff/partitioner.limits.toml"
design = "$eco/design.json"

[vars]
base = "build/partitioner"
eco = "build/eco/flop"
spare_flop = ""

[files]
synth = "$eco/synth/synth.v"
def = "$eco/eco.def"
gds = "$eco/eco.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["$spare_flop"]
reason = "the spare flop that the patch uses takes a leaf clock net of the tree, so it becomes a sink of the clock tree; make eco-signoff gives its instance from the ECO report"
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[allow]]
what = "constant_output"
names = ["cmd0_data[63]", "cmd1_data[63]", "cmd2_data[63]", "cmd3_data[63]"]
reason = "bit 63 of the command word is specified as zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q", "u_bridge.acknowledge_q"]
reason = "the ring access handshake: request into the core domain, acknowledge back into the ring domain, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring.reset_q"]
modes = ["func"]
reason = "the registered ring reset, synchronized into the core domain where it clears the migration registers only together with the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_q", "u_ring.address_q", "u_ring.write_data_q"]
reason = "held by the ring slave while its request is up, and captured by the bridge through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_value_q", "u_bridge.error_q"]
reason = "held by the bridge while its acknowledge is up, and captured by the ring slave on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
