# DESIGN
export DESIGN = pucch_rx
export FUNC_SDC = constraints/pucch_rx_func.sdc
export SHIFT_SDC = constraints/pucch_rx_shift.sdc
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 8

# SYNTHESIS
export CLOCK_PERIOD_PS = 888
# Small x1p/xp cells are left out to ease congestion, DFFHQx4 because it has no scan twin, and
# scan flops and clock gates because the floorplan inserts the former and the RTL the latter.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*

# FLOORPLAN
export UTILIZATION = 0.52
export NOTCH_WIDTH = 0.35
export NOTCH_HEIGHT = 0.40
# The frozen outline: the L that the frozen RTL's cells and SRAMs fill at the starting utilization,
# with the aspect (0.943) of the architecture's first cut, as run 007 derived it. Its area,
# 224.100 x 207.360 um = 46,469.4 um2, is the specification's die-area goal, so the floorplan takes
# it as given. UTILIZATION is the specification's starting utilization that check-floorplan holds
# the netlist to over this core.
export DIE_WIDTH = 224.100
export DIE_HEIGHT = 207.360
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
# Timing-driven global placement (see flow/place.tcl for its run time at this size)
export GPL_TIMING_DRIVEN ?= 0
# Levels of the read-address decode whose large select nets get a tree too (flow/rf_raddr_tree.tcl).
# Run 021's worst extracted paths before the ECO stages (-11.0 ps) ran from rf_raddr through the
# select decode's repair chains into the first butterfly lane and rmw_value; trial 022's trees
# gained that lane 12.4 ps at global route. Depth 4 is trial 022's setting, judged through detailed
# route by the closing run that follows it.
export RF_TREE_DEPTH ?= 4
# The worst endpoints of run 007 lost about 40 ps between the tree's repair and global route
# (-16.6 ps, then -57.6 ps before the global-route repair), so placement and the tree repair setup
# to 30 ps. Placement repairs slew to 10 % under the limit.
export PLACE_SETUP_MARGIN ?= 30
export PLACE_SLEW_MARGIN ?= 10

# CLOCK TREE
export CTS_SETUP_MARGIN ?= 30

# GLOBAL ROUTE
# The 198 pins over the slew limit after detailed routing in run 007 read 1.06 to 1.49 times their
# global-route slew (median 1.08), so a 20 % margin covers all but two. Extracted setup slack on the
# worst 1,000 global-route endpoints was 17.6 ps better on average, but 3.9 ps worse at the 5th
# percentile. Each hold buffer at global route reroutes its nets, and at a 20 ps margin 6,777
# endpoints were candidates after the tree, so the margin stays at 10 ps (548 endpoints).
export SLEW_MARGIN ?= 20
export GRT_SETUP_MARGIN ?= 15
export GRT_HOLD_MARGIN ?= 10
