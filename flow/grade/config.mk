export DESIGN_NAME     = kiowa_dbf
export DESIGN_NICKNAME = kiowa_dbf
export PLATFORM        = ihp-sg13g2
export FLOW_VARIANT    = grade

# The hooks of release 1.0 are shared; the grade keeps its own constraints and spare cells here.
export FLOW_DIR = $(abspath $(DESIGN_DIR)/..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/grade/synth/kiowa_dbf.v
export SDC_FILE            ?= $(DESIGN_DIR)/sdc/layout.sdc

# MACROS
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                               $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_GDS        = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                               $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS  = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                               $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS  = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                               $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS   = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                               $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS               = slow fast

# FLOORPLAN
# Die is the bounding box of the L; the notch is cut out by the post-floorplan hook.
# Sized for 54% over the L with the whole top's synthesis (1.35 mm2 of cells
# with scan flops, 1.57 mm2 of macros).
export DIE_AREA           = 0 0 3100 2060
export CORE_AREA          = 10 10 3090 2050
export MAKE_TRACKS        = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/scripts/route_layers.tcl
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/pre_floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1

# MACRO PLACEMENT AND ROWS
export MACRO_PLACE_HALO    = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/rows.tcl

# POWER GRID
export PDN_TCL      = $(FLOW_DIR)/scripts/power_grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.40
export CHANNEL_DENSITY       = 10
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/pre_global_place.tcl
# The grade places for timing as well: at 7.407 ns the long schedule to transpose
# paths need their cells drawn together before the tree.
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's routability passes aim at routes that fill 75% of the tracks,
# not all of them, since its routes lack the clock trees, scan chains and
# repair buffers (5.86 m of wire against 8.62 m at global route in run 32).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scripts/post_global_place.tcl

# CLOCK TREE
# Leaves drive 8 sinks at most, the Liberty fanout limit. The skew bound
# keeps the four group trees within the shift-skew limit of their group.
export CTS_ARGS         = -sink_clustering_size 8 -max_skew 0.3
export PRE_CTS_TCL      = $(FLOW_DIR)/scripts/clock_pre.tcl
export POST_CTS_TCL     = $(DESIGN_DIR)/scripts/clock_post.tcl
# Lateness of the register branch against group 3's core tree, routed and
# extracted less estimated at the tree stage (0.59 and 0.50 ns in runs 22 and 27)
export REGISTER_BRANCH_BIAS = 0.55
# Timing repair runs in the post-tree hook, once the SRAM branch is joined.
# The flow unsets SDC_FILE by then, so the hook reads the constraints from here.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(DESIGN_DIR)/sdc/layout.sdc

# ROUTING
# Repair aims 10% under the 1.0 ns slew bar, since sign-off's extraction read
# four nets repaired to the bar itself at up to 1.009 ns (run 95).
export SLEW_MARGIN = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.1
# Extraction read setup up to 0.5 ns worse than the estimates that repair uses
export SETUP_SLACK_MARGIN = 0.3
# The register branch of scan group 3 is set on extracted wires after routing.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/eco_register_skew.tcl

# FINISH
# Decap cells break M1.b when placed before detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
