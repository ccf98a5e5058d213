# Hyades-EQ timed and powered at release 1.2's period
# The layout of the 1.25 GHz grade with the core clock at 941 ps, so that the
# integration notes can say whether one layout serves both grades. make
# signoff-941 writes the design file, a copy of the release's design file with
# the core clock at 941 ps, and runs the timing, power and drop checks, each with
# an --out of its own. The layout is the main line's final one; -D variant=NAME
# and -D synth=FILE take another flow variant's.
include = "signoff/hyades_eq.limits.toml"
design = "build/signoff/design_941.json"
name = "hyades_eq-941"

[vars]
variant = "base"
synth = "build/synth/hyades_eq.v"

[files]
synth = "$synth"
def = "build/flow/results/asap7/hyades_eq/$variant/6_final.def"
gds = "build/flow/results/asap7/hyades_eq/$variant/6_final.gds"

# Port drivers and loads, as both modes' constraints set them
# A neighbouring block's BUFx2 drives every input, clocks included, and each
# output sees a BUFx2 input beyond about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# project model of the store macro, since the kit's ORs its writes
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hyades_eq_func.sdc"]
vars = { hyades_eq_core_period = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/hyades_eq_shift.sdc"]

# register port request into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "level request of the four-phase handshake, held until the acknowledge returns"

# acknowledge back to the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge"]
reason = "level acknowledge of the four-phase handshake, held until the request falls"

# access held by the register port
[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "address, write flag and data stay held from before the request rises until the acknowledge returns"

# read data held by the core
[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data"]
reason = "the front end copies the read data only after the acknowledge has passed its two-flop synchronizer, and the data holds until the request falls"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-flop synchronizer"

# scan ports stand in the RTL, chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
