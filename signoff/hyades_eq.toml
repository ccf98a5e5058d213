# Hyades-EQ sign-off
include = "signoff/hyades_eq.limits.toml"
design = "design.json"

# Release 1.3 is the 1.25 GHz speed grade: the core clock runs at 800 ps, under the
# limits' longest period of 941 ps
[[goal]]
figure = "period_ns"
max = 0.800

[files]
synth = "build/synth/hyades_eq.v"
def = "build/flow/results/asap7/hyades_eq/base/6_final.def"
gds = "build/flow/results/asap7/hyades_eq/base/6_final.gds"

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

# faults of the plan that the review found, each planted in a copy
[[fault]]
patch = "tests/cases/faults/update_sign.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bypass_without_live.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ack_cleared_by_reset.patch"
fails = "bench"

# faults of the plan that the second reading found
[[fault]]
patch = "tests/cases/faults/store_live_not_taken.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ctrl_not_event.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/store_ack_late.patch"
fails = "bench"

# a fault that the bound hold-off check was written for, also seen at the ports
[[fault]]
patch = "tests/cases/faults/holdoff_write_ignored.patch"
fails = "bench"

# a port write into a tap counted as a tap update, so a written limit sets TAP_SAT
[[fault]]
patch = "tests/cases/faults/sat_flag_set_by_write.patch"
fails = "bench"

# a SAT write that clears a bit set at its own edge
[[fault]]
patch = "tests/cases/faults/sat_write_over_set.patch"
fails = "bench"

# faults of the ERR_COUNT change, first planted in release 1.6's patched copy
# a core reset leaves ERR_COUNT set
[[fault]]
patch = "tests/cases/faults/err_count_not_reset.patch"
fails = "bench"

# ERR_COUNT marks the block but leaves the error stage's clock gate closed, so stale magnitudes are counted
[[fault]]
patch = "tests/cases/faults/err_count_gate_closed.patch"
fails = "bench"

# ERR_COUNT also lets the taps update
[[fault]]
patch = "tests/cases/faults/err_count_taps_update.patch"
fails = "bench"

# ID without the revision
[[fault]]
patch = "tests/cases/faults/err_count_id_no_revision.patch"
fails = "bench"

# CTRL reads bit 4 as zero
[[fault]]
patch = "tests/cases/faults/err_count_ctrl_read_without.patch"
fails = "bench"

# ERR_COUNT takes bit 4 of every register write
[[fault]]
patch = "tests/cases/faults/err_count_any_write.patch"
fails = "bench"
