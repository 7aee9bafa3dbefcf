# ----------------------------------------------------------------------------
# route_settings.tcl  Settings of the clock tree, routing and final stages
# ----------------------------------------------------------------------------

# These stay apart from settings.tcl, whose content keys every stage from
# synthesis on, so that a change here reruns only the stages it affects.

# ============================================================================
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 binds the clock nets too. Buffers 100 um
# apart gave the ungated clk tree 18 levels across the die. A buf_8 drives
# 300 um of Metal4 within the clock slew limit, and the longer segments
# take about 800 of the trunk's buffers away (trials t9 and t10).
set flow(cts_cluster_size)     8
set flow(cts_cluster_diameter) 60.0
set flow(cts_buffer_distance)  300.0

# The macro tree of the 109 clock gates and 10 SRAMs clustered at the tool's
# 1,569 um diameter, so that SRAM clock pins spread over 0.62 ns. Clusters
# of 8 within 300 um brought them to 0.19 ns.
set flow(cts_macro_cluster_size)     8
set flow(cts_macro_cluster_diameter) 300.0

# Left to choose, the builder made almost every tree buffer a buf_16 and
# balanced with dummy loads, and the tree took half of the block's power
# (route-a7). The trunk and the root of each gated branch are buf_8, the
# buf_16 at each clock pin drives the wire to the root, and dummy loads are
# left out. The builder's characterization is held to 0.15 ns of slew.
set flow(cts_buffers)          {sg13g2_buf_8}
set flow(cts_root_buffer)      sg13g2_buf_8
set flow(cts_max_slew)         0.15e-9

# The clk tree: "regions" is the distribution designed round the macros,
# "htree" the builder's tree over the whole core of release 1.1, which
# htree rebuilds exactly. On routed extractions before the ECO the regions'
# trial t15c read 0.777 ns of clk skew and port skews of 0.219 and
# 0.135 ns, against 0.970, 0.534 and 0.334 ns for release 1.1's tree.
set flow(clock_distribution)   regions

# clk regions: a channel is a space of at least region_channel um between
# macro rows, and a band or the east column splits where its sinks spread
# over region_span um. Trunk lines of trunk_buffer cells are repeated every
# trunk_segment um at most. A buf_16 keeps 0.16 ns of slew over 1.0 to
# 1.45 mm of Metal4 and Metal5 by the kit's figures, but lines repeated
# every 900 um read up to 0.187 ns on the routed extraction of the first
# release start. Region means are
# matched to region_match ns in region_rounds rounds. A clock gate that
# drives its registers directly gets a gate_level_buffer beneath it.
set flow(region_channel)       50.0
set flow(region_span)          900.0
set flow(trunk_segment)        700.0
set flow(trunk_buffer)         sg13g2_buf_16
set flow(region_match)         0.04
set flow(region_rounds)        5
set flow(gate_level_buffer)    sg13g2_buf_4

# Clock gates stand at the centroid of their registers, with one copy of
# the gate for each group of them that spans more than gate_span um.
set flow(gate_span)            300.0

# Once built, each of the tree_size_levels lowest levels of the tree takes
# the smallest size at which tree_size_share of its buffers see at most
# tree_slew ns at slow, the corner with about 1.5 times the typical slew.
set flow(tree_buffer_sizes)    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set flow(tree_slew)            0.16
set flow(tree_size_levels)     1
set flow(tree_size_share)      0.9

# With the regions, every level of the builder's trees below the taps is
# sized so, to region_tree_slew, and the designed trunk keeps its size. On
# the routed extraction of the first release start, with the leaves alone
# sized to 0.16 ns on the estimate, the leaves read 0.166 ns and the level
# two above them 0.198 ns (57 buf_8), over the 0.16 ns rule.
set flow(region_size_levels)   12
set flow(region_tree_slew)     0.15

# Clock nets are routed on the upper signal layers, and the tree is built
# and balanced on their wire RC. On the platform's clock RC the tree was
# balanced against twice the wire delay that routing gave it.
set flow(clock_layers)         {Metal4 Metal5}

# A clk leaf buffer further than leaf_reach um from its sinks moves to
# them, and a clk sink further than sink_reach um from its leaf gets a
# buffer of its own.
set flow(leaf_reach)           80.0
set flow(sink_reach)           250.0

# A lone register of the ungated clk tree moves to a leaf net within
# lone_reach um, about the spare grid's pitch.
set flow(lone_reach)           120.0

# Clock pins whose slew exceeds cts_sink_slew (slow corner, placement
# estimate) get a buffer of their own. Sign-off allows 0.15 ns at typical.
# With the tree's own 0.16 ns, checked once the leaves were sized, 24 pins
# got a buffer rather than 138, but the registers spread over 1.075 ns on
# global routes against 0.823 ns (trials t14 and t13).
set flow(cts_sink_slew)        0.075
set flow(cts_sink_buffer)      sg13g2_buf_2

# The s_axi_aclk tree is lengthened at its root by delay stages until its
# mean arrival is within tree_match of the clk tree's at both corners. The
# design's limit is tree_limit.
set flow(delay_stages)         {long sg13g2_buf_16 short sg13g2_buf_4}
set flow(tree_match)           0.05
set flow(tree_limit)           0.20

# Skew trim of the s_axi_aclk tree on global routes: up to trim_rounds
# rounds pad early subtrees and remove late delay buffers in steps of
# trim_step ns.
set flow(trim_rounds)          7
set flow(trim_step)            0.12
set flow(trim_pad)             sg13g2_buf_16

# On the routed extraction, a clk buffer that drives registers takes the
# next size up or down where their mean arrival stands more than
# skew_window ns from the median: half of the 0.40 ns skew target, so that
# only the drivers that keep the skew above it are touched. On t11's
# extraction half of skew_step as the window resized 1,840 leaves, and the
# ECO's incremental global route of the 8,381 nets that it and the repair
# touched ran over an hour; a window of 0.20 ns selects 354 of them. A
# driver more than twice skew_step late takes the largest size.
set flow(skew_step)            0.06
set flow(skew_window)          0.20

# After the leaf sizes, early subtrees of clk take short pad stages on the
# extraction until every sink stands within a spread of the latest, the
# smallest spread that needs at most skew_pad_limit stages
# (clock_regions::pad_early_subtrees). The limit keeps the stages' share of
# the 24 mW clock-tree power budget small; the release run's workload
# power shows what they took. On the tree stage's database of release
# start rel12f, with placement estimates, 28 stages at 25 places took the
# skew from 0.485 to 0.310 ns at slow.
set flow(skew_pad_limit)       40

# ============================================================================
# Timing repair
# ============================================================================

# Setup reads about 0.6 ns worse on global-route parasitics than on
# placement estimates, so the tree's repair aims above zero.
set flow(cts_setup_margin)     0.15

# On the calibrated RC the global-route estimate read the routed WNS 0.19 ns
# optimistic (route-a3), so repair on it aims that far above zero.
set flow(grt_setup_margin)     0.20
set flow(hold_margin)          0.05

# Extra setup uncertainty (ns) at the registers behind the B0 edit while A0
# repairs setup. B0 puts a spare NAND2 and MUX2 in front of them. On the B0
# trial of base-a7's route the path from fetch_priority_q through both
# read +0.312 ns, 0.36 ns below the one from comb_req_q through the MUX2
# alone, and release 1.0 left +0.093 ns at sign-off, so the grant logic is
# repaired 0.5 ns inside the period to leave about 0.2 ns on the edit.
set flow(b0_margin)            0.50

# ============================================================================
# Global route
# ============================================================================

# Horizontal capacity runs short where the block-buffer channels meet the
# column gap, and the flow's adjustment of 0.30 on Metal3 left 2,046
# overflowed edges there.
set flow(route_layer_adjust)    {Metal2 0.30 Metal3 0.15 Metal4 0.15 Metal5 0.10}
set flow(congestion_iterations) 30

# Every repeater that repair adds reroutes its nets with this many rip-up
# passes. With 50, repair_design on global-route parasitics ran for ten
# minutes without a progress line.
set flow(repair_congestion_iterations) 3

set flow(antenna_diode)         sg13g2_antennanp
set flow(antenna_iterations)    5
set flow(antenna_margin)        10

# ============================================================================
# Detailed route and final
# ============================================================================

# Decap cells are left out, because they break Metal1 spacing (M1.b).
set flow(fill_cells)           {sg13g2_fill_1 sg13g2_fill_2}
set flow(route_end_iteration)  64
