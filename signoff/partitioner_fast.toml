# the fast grade, 1.1 GHz at SS: the same build files as signoff/partitioner.toml, judged against the fast
# grade's limits and its functional constraints
include = "signoff/partitioner_fast.limits.toml"
design = "design_fast.json"

[files]
synth = "build/partitioner/synth/synth.v"
def = "build/partitioner/6_final.def"
gds = "build/partitioner/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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
