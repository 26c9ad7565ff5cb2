# Quanzhou-FEQ layout settings

export DESIGN_NAME = feq
export DESIGN_NICKNAME = feq
export PLATFORM = asap7

FEQ_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
export FEQ_ROOT := $(patsubst %/,%,$(dir $(FEQ_FLOW_DIR)))

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FEQ_ROOT)/build/feq/synth/feq.v
export SDC_FILE = $(FEQ_ROOT)/constraints/feq_flow.sdc

# Libraries
# Flops and clock buffers are LVT, which must be named first, and logic is RVT with SLVT where timing needs it.
export ASAP7_USE_VT = LVT RVT SLVT
FEQ_MACROS = fakeregfile_64x64 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(FEQ_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FEQ_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out of every step
# The HB delay cells wait for hold repair, DFFHQx4 has no scan twin, and LVT logic is left to the clock tree.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFFHQx4_ASAP7* *_ASAP7_75t_L *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_R A Y

# Outline
# Synthesis at TAPS=11 (run synth-02) gave 8,965.7 um2 of cells and macros, which at 54% need 16,603 um2.
# The macros' M4 pins lie on tracks only where the core bottom is a multiple of 2.16 um and the row count
# is 4 more than a multiple of 8 (the north macros flipped). The 1.6:1 core nearest 54% under that rule is
# 3040 sites by 380 rows, 164.16 x 102.6 um (16,842.8 um2, 53.2% full), with 1.08 um to the die edge for
# the pins and 2.16 um at the south edge.
export DIE_AREA = 0 0 166.32 105.84
export CORE_AREA = 1.08 2.16 165.24 104.76

# Floorplan hooks
export PRE_FLOORPLAN_TCL = $(FEQ_FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FEQ_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FEQ_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FEQ_FLOW_DIR)/taps.tcl
export POST_TAPCELL_TCL = $(FEQ_FLOW_DIR)/output_stage.tcl
export PDN_TCL = $(FEQ_FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(FEQ_FLOW_DIR)/reserved_tracks.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(FEQ_FLOW_DIR)/pins.tcl
export FEQ_PIN_TABLE = $(FEQ_FLOW_DIR)/feq_pins.tsv
export POST_GLOBAL_PLACE_TCL = $(FEQ_FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FEQ_FLOW_DIR)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FEQ_FLOW_DIR)/report_place.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock trees
# The tree step repairs nothing itself: the hook times the built trees against the constraints read again.
export PRE_CTS_TCL = $(FEQ_FLOW_DIR)/clock_head.tcl
export POST_CTS_TCL = $(FEQ_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FEQ_FLOW_SDC = $(FEQ_ROOT)/constraints/feq_flow.sdc
export FEQ_TREE_SKEW = 40
export HOLD_SLACK_MARGIN = 10

# Routing
# Global routing repairs in its own hook, so that the delay cells serve hold alone. Decap cells are placed ahead
# of detailed routing, since in the fill they broke spacing to wires routed before them.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FEQ_FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FEQ_FLOW_DIR)/decap.tcl
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
