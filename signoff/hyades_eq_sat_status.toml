# Hyades-EQ release 1.1 sign-off, the coefficient saturation ECO on release 1.0
include = "signoff/hyades_eq.limits.toml"
name = "hyades_eq-sat_status"
design = "build/eco/sat_status/src/design.json"

[files]
synth = "build/eco/sat_status/synth/hyades_eq.v"
def = "build/flow/results/asap7/hyades_eq/sat_status/6_final.def"
gds = "build/flow/results/asap7/hyades_eq/sat_status/6_final.gds"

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
reason = "read data is written before the acknowledge rises and held until the request falls"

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


# faults of the SAT change, planted in the patched copy
# a port write of a limit value into a TAP register sets TAP_SAT
[[fault]]
patch = "eco/sat_status/faults/flag_set_by_write.patch"
fails = "bench"

# a SAT write clears a bit that is set at its own edge
[[fault]]
patch = "eco/sat_status/faults/write_over_set.patch"
fails = "bench"

# The ECO starts from the routed database of release 1.0
# Only the new registers join the clock tree, each on the nearest leaf net of
# the core clock, so the tree itself is kept.
[frozen]
start = "build/flow/results/asap7/hyades_eq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.tap_updated*", "u_csr.target_updated*", "u_csr.tap_written*", "u_csr.g1_written*",
  "u_csr.g2_written*", "u_csr.saturation*"]
reason = "the SAT change adds these seven registers, each hung on the nearest ungated leaf net of the core clock"

# ECO targets
# The estimate comes before the first layout run from the cones of the patched
# netlist (334 cells, 637 nets) and the hand patch of the read data registers
# (7 cells, 18 nets): 341 cells added, none removed and 655 nets routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 682

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1310
