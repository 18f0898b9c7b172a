# LEVELS
# link_port is hardened first and the top takes its placement-stage views.
DESIGN_JSON_link_port ?= designs/link_port.json
DESIGN_JSON_router ?= design.json
SDC_link_port ?= constraints/link_port.sdc
SDC_router ?= constraints/router.sdc
VIEWS_SDC_link_port ?= constraints/link_port_views.sdc
VIEWS_SDC_router ?= constraints/router_views.sdc
MACROS_link_port := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28
MACROS_router := fakeregfile_128x64 fakeram7_64x28
BLOCKS_link_port :=
BLOCKS_router := link_port
MAX_LAYER_link_port := M6
MAX_LAYER_router := M7
SIGNOFF_link_port := signoff/link_port.toml
SIGNOFF_router := signoff/router.toml

# SYNTHESIS
# LVT comes first, so the flops and clock buffers are LVT. ABC maps for a
# target below the 833 ps core period to leave room for clock-to-output, setup
# and wires.
SYNTH_VT ?= LVT RVT SLVT
ABC_DELAY_PS ?= 700
SCAN_EXCLUDE_MODULES ?= sync_bit reset_sync clock_mux_glitchfree

# PLACEMENT
PLACE_DENSITY ?= 0.60
SCAN_CHAIN_MAX ?= 600

# CLOCK TREE AND REPAIR
# Setup is repaired at SS with 15 ps to spare: the routed, extracted
# partition of r10 read 11 ps (flow) and 16 ps (sign-off) worse than its
# global route. Hold is repaired at FF with 10 ps to spare, because flat
# timing reads a partition's hold some 5 ps worse than the partition alone.
SETUP_MARGIN_PS ?= 15
HOLD_MARGIN_PS ?= 10

# Shift hold keeps the functional margin. On the routed partition of r18 it
# read up to 21.5 ps under the estimate (scan inputs into the chains' first
# flops and crossings), but a margin of 35 ps brought thousands of chain
# links into the repair, which stopped at its buffer limit after 6,166
# buffers at -23.4 ps (r19 trial).
SHIFT_HOLD_MARGIN_PS ?= 10

# VIEWS
VIEW_STAGE ?= final

# ROUTING ECO
# The detailed route stops after four iterations and an ECO stage routes the
# nets of its last markers again. On the partition of r14 that stage stopped
# after 18 minutes with DRT-1231 (a scan enable pin without an access point,
# on a net that it had not touched). The stage now frees the nets of such
# pins as well and routes again. The partition's route of r16 left one
# marker, and the ECO's new route of that net ended with four, so the
# partition's final database comes from the route stage. At the top, the ECO
# of r20 took the route's 2 markers to 4 in 50 minutes, so the top's final
# database comes from the route stage as well.
ROUTE_ECO_link_port ?= 0
ROUTE_ECO_router ?= 0

# TIMING ECO
# The routed partition of r19 and r20 missed setup by 10.3 ps on the input
# into the replay pair's write enable (a hold buffer on that input), slew on
# seven pins of one input buffer net and shift hold by 1.5 ps. The timing
# ECO stage mends them on the routed database (trial r21). The routed top of
# r25 missed setup by 104.3 ps on 51 endpoints, hold by 36.1 ps at SS and
# 63.9 ps in shift at FF, slew on 73 pins and clock slew on 53; its ECO
# repairs one corner a session (flow/router/timing_eco.tcl, trial r26).
TIMING_ECO_link_port ?= 1
TIMING_ECO_router ?= 1

# The sign-off reads the partition's port budgets from a register 11.5 ps
# later than the flow's on its own extraction (lpB, 275.7 against 264.2 ps at
# SS), so the partition's setup swaps work to 15 ps of slack.
ECO_SETUP_MARGIN_PS_link_port ?= 15
