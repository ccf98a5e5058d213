# Hyades-EQ HOLDOFF_SEEN rehearsal sign-off, a metal-only ECO on the spares of the base layout (METAL_ECO_BASE, the main line's by default)
include = "signoff/hyades_eq.limits.toml"
name = "hyades_eq-holdoff_seen"
design = "build/eco/holdoff_seen/src/design.json"

# The core clock runs at 800 ps, as in the release
[[goal]]
figure = "period_ns"
max = 0.800

[files]
synth = "build/eco/holdoff_seen/synth/hyades_eq.v"
def = "build/flow/results/asap7/hyades_eq/holdoff_seen/6_final.def"
gds = "build/flow/results/asap7/hyades_eq/holdoff_seen/6_final.gds"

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

# the clock gate wrapper holds the kit's ICG cell, whose latch only its own
# model gives; mutated RTL is read without it, so the wrapper runs as written
[[mutants.keep]]
module = "eq_clock_gate"
reason = "wraps the kit's integrated clock gate cell, which is simulated by its own model"

# faults of the HOLDOFF_SEEN change, planted in the patched copy
# a SAT write leaves HOLDOFF_SEEN set
[[fault]]
patch = "eco/holdoff_seen/faults/not_cleared.patch"
fails = "bench"

# HOLDOFF_SEEN follows the hold-off and does not hold
[[fault]]
patch = "eco/holdoff_seen/faults/not_sticky.patch"
fails = "bench"

# The ECO starts from the final layout of the release, copied by make metal-eco-base
# Only wires and vias may change: every cell, fill and tap keeps its master and place.
[frozen]
start = "build/eco/holdoff_seen/metal/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO connects spare cells that the base layers already hold"

# ECO targets
# The rehearsal's layout touched 33 nets, and sign-off counted 34 routed again: the router also rerouted
# net8484, a neighbour that the patch does not touch. The goal allows twice the 33.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 66
