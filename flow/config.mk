# Hyades-EQ layout settings

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design and inputs
export DESIGN_NAME = hyades_eq
export PLATFORM = asap7
export PLATFORM_DIR ?= $(REPO_DIR)/build/platform/asap7
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/hyades_eq.v
export SDC_FILE ?= $(REPO_DIR)/constraints/hyades_eq_func.sdc

# Libraries and corners
# LVT comes first because the first threshold named gives the flops, taps and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
# The macro has one typical view, so it stands in both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
# The outline stays at the one that 52% gave at RTL freeze (452 rows of 0.27 um, 4,520 sites of 0.054 um,
# a die of 248.40 by 126.36 um), so that a small netlist change moves no macro, pin or strap.
export CORE_ROWS = 452
export CORE_SITES = 4520
# The margin is a multiple of the 0.27 um rows and the 0.048 um M4 tracks, so that a macro on the
# row grid has its pins on tracks.
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(REPO_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(REPO_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(REPO_DIR)/flow/pins.tcl
export TAPCELL_TCL = $(REPO_DIR)/flow/tapcell.tcl
export PDN_TCL = $(REPO_DIR)/flow/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(REPO_DIR)/flow/layer_rc.tcl

# Macro keep-outs
# Pin channels are 17 um wide, so 1 um keep-outs leave rows of 15 um there; a row under 14 um gets no tap.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# Routing layers
# M8 and M9 carry the power grid only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Cells fill under 30% of the rows beside the macros, so the density is set from that lower bound.
export PLACE_DENSITY_LB_ADDON = 0.20

# Scan
# The pins are placed with the floorplan, so the flow skips its placement without pins, and the chains
# are stitched after the full global placement instead.
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/global_place_post.tcl

# Spare cells
# Modules of spare gates and a spare register are placed ahead of the chain stitching (spares.tcl), one
# on each SPARE_PITCH square that holds registers and more until every register has one within SPARE_REACH
# less SPARE_REACH_MARGIN for legalization. Each of SPARE_UNITS (name, then the expression of its instance
# names) then gets modules beyond its share by cell count, a module serving the unit that owns most
# registers within SPARE_UNIT_RADIUS. Modules are added at the register farthest from any module until
# there are SPARE_MIN_MODULES, release 1.5's set. The specification's section on spare cells derives these
# figures.
export SPARE_CELLS = inv0:INVx2_ASAP7_75t_L inv1:INVx2_ASAP7_75t_L buf:BUFx2_ASAP7_75t_L \
  nand:NAND2x1_ASAP7_75t_L nor:NOR2x1_ASAP7_75t_L ao21:AO21x1_ASAP7_75t_L oa21:OA21x2_ASAP7_75t_L \
  xor:XOR2x1_ASAP7_75t_L ao22:AO22x1_ASAP7_75t_L hold:HB2xp67_ASAP7_75t_L reg:SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_CLOCKS = clk_core clk_reg
export SPARE_TIE_FANOUT = 24
export SPARE_TIE_REACH = 10
export SPARE_PITCH = 24
export SPARE_MIN_MODULES = 56
export SPARE_REACH = 30
export SPARE_REACH_MARGIN = 4
export SPARE_UNITS = register_port:^u_(csr|regs)[./] adaptation:^(u_adapt[./]|u_fir[./]g_reader.*[./]u_tap[./]) \
  store_control:^u_store[./]
export SPARE_UNIT_RADIUS = 10
export SPARE_MIN_SHARE = 1.0

# Clock tree
# The trunk and one root for each region are placed by script (clock_tree.tcl), the tree builder builds a
# subtree below each root and each clock gate, and the roots and gates are then balanced by moving gates up
# their branch and padding early heads (clock_balance.tcl). The tree step's own repair is skipped, because
# the port delays must first follow the built tree. The finishing hook reads the constraints again from
# TREE_SDC_FILE, since SDC_FILE is unset by then.
export PRE_CTS_TCL = $(REPO_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(REPO_DIR)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE := $(SDC_FILE)
export REPO_DIR
# Skew is bounded, or the tree builder spends it on timing and the port registers drift from the
# mean arrival. The sink slew aim leaves room under the 60 ps limit at the register clock pins.
export CLOCK_MAX_SKEW = 30
export CTS_ARGS = -max_skew $(CLOCK_MAX_SKEW) -max_sink_slew 60
# The tree is built of LVT buffers up to BUFx12f. RVT put the mean arrival at SS past release 1.1's 286 ps,
# and BUFx16f and BUFx24 added 0.26 mW of clock power on the workload with no shorter insertion.
export CLOCK_TREE_CELLS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_L
# The trunk buffer and the branch repeaters drive the roots and every head that hangs high, with their
# pads. With BUFx12f the trunk's output came at 94 ps at SS under 18 pads, so they are BUFx24.
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
# These regions' roots take the clock from the input buffer, ahead of the trunk buffer. The store's
# subtree reaches the 16 macros across the die through their gates, 170 to 196 ps at SS, and set the
# target from the trunk.
export CLOCK_EARLY_REGIONS = store
# A trunk branch longer than this, in um, gets a repeater half way.
export CLOCK_TRUNK_SPAN = 60
# These regions' roots and gates hang on a hub at the region, and no gate climbs above it. The aligners' 16
# row gates, hung on the end of the long branch, loaded it and set the target 67 ps later.
export CLOCK_HUB_REGIONS = aligners
# A gate of this many registers or fewer, within this half perimeter in um, drives them as this cell, with
# no tree below. The store's index gate, whose 10 registers spread over 95 um, gave them 90 ps of slew
# at TT against sign-off's 60 ps.
export CLOCK_GATE_DIRECT_SINKS = 24
export CLOCK_GATE_DIRECT_SPAN = 40
export CLOCK_GATE_DIRECT_CELL = ICGx5_ASAP7_75t_L
# A macro gate's output stands within this, in um, of its macro's clock pin. Run r13 gave 1.26 to 2.61 um, and
# at 5 um a gate's placement estimate adds up to 3.5 ps to its macro's clock and 4 ps of slew at SS, within the
# 5.3 ps that the tree's 24.7 ps of skew leaves under 30 ps.
export MACRO_GATE_REACH = 5
# The clock pin lies 1.34 um inside the west edge of a south macro, so the input buffer stands in the
# channel west of it.
export CLOCK_INPUT_OFFSET = -3.2
# Heads are padded to within this, in ps, of their aim at SS, with the pad cell that lands nearest. Each
# round takes pads off late heads and pads early ones. With two rounds that only padded, the balance of
# release 1.5 left the store's root 26 ps late, and the repair after the tree put 680 hold buffers on
# the macros' inputs for it (make hold-origin on that layout).
export CLOCK_BALANCE_TOLERANCE = 2
export CLOCK_BALANCE_ROUNDS = 3
# LVT and RVT give steps of about 16 to 28 ps at SS, and the settle after routing takes the rest. SLVT pads
# are left out for their power, since the 101 pads of the first layout of release 1.5 took more than the
# cells could spare. The smallest buffers are left out, since their slow edges widen the early and late
# arrivals.
export CLOCK_PAD_CELLS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R

# Global route
# Once the nets have global routes, each root and gate that lies more than CLOCK_TRIM_TOLERANCE ps from the
# mean arrival at SS loses or gains a pad, where that brings it nearer (clock_trim.tcl). The balance
# before, on placement estimates, read the trunk's long branches late and the pad chains early.
export POST_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/clock_trim.tcl
export CLOCK_TRIM_TOLERANCE = 6
# The post-route ECO settles the heads again on the extracted wires, by pads and by the thresholds of the
# heads' repeaters, to within this of the mean arrival at SS (clock_settle.tcl).
export CLOCK_SETTLE_TOLERANCE = 4
# The repairs at global route size cells but keep their thresholds (global_route_pre.tcl). When any end
# fails, the repair there sizes every cell together, and at 800 ps that step swapped 6,411 thresholds for
# two ends 3 ps short of the margin, which took the SLVT share from 12.9% after the tree to 22.8% (run
# record r12). The repairs at the floorplan and after the tree still swap thresholds.
export PRE_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/global_route_pre.tcl
export GLOBAL_ROUTE_SKIP_VT_SWAP = 1

# Timing repair
# Setup is repaired to 40 ps. The detector's add-compare-select paths are short in wire and long in
# cells, so a repair that stopped at zero left their slack to chance: +14 and +66 ps on two netlists
# 0.5% apart. Repaired to 40 ps, the two ended within 6 ps of each other (run record r08).
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
# The threshold recovery after routing swaps where this much setup slack remains at SS, and gives the
# repairs' margin back for power. Sign-off read release 1.4's setup slack 3.5 ps above the flow's, and the
# layout of release 1.7's third attempt +23.0 ps for the flow's 20 ps. At 36 ps the second attempt's cells
# took 17.87 mW, and at 20 ps the third's 17.76 mW, against their 17.75 mW (run record r16).
export RECOVERY_SLACK_MARGIN = 20
# The register port's read data keeps this much more setup slack through the recovery, so that a
# metal-only change of the register map has room for a spare and its wire at a read data register. On
# release 1.7's first layout the recovery took those ends from 104 to 157 ps down to 22 to 36 ps, and
# the rehearsal's patch then lost 74 ps at read_data[11] through one spare 13 um away (run record r16).
# The read multiplexer toggles only on register reads, so its swaps saved little more than leakage.
export RECOVERY_RESERVE_REGISTERS = u_csr.read_data*
export RECOVERY_RESERVE = 80

# Routing
# Detailed routing starts only from a global route whose worst setup slack is above this, in ps.
export ROUTE_START_SLACK = -20

# Post-route ECO
# Setup is repaired to zero, since the flow's extraction read the last layout 7.5 ps worse than sign-off.
# The hold margin is derived in the specification's sizes and margins section.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 8
# A hold buffer is taken out only where its paths keep this much over the margin without it, in ps, since
# the nets that it joins are timed on estimates until they are routed again.
export ECO_HOLD_GUARD = 2

# Run control
export NUM_CORES ?= 4
