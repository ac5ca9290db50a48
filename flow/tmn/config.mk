# tmn_top on ASAP7, read by the ORFS Makefile as DESIGN_CONFIG
TMN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TMN_FLOW := $(TMN_ROOT)/flow/tmn
TMN_DESIGN_JSON ?= $(TMN_ROOT)/design.json
TMN_KIT ?= $(WORK_HOME)/kit

export PLATFORM = asap7
export DESIGN_NAME = tmn_top
export DESIGN_NICKNAME = tmn

# Run-time memory list (flow/tmn/setup.tcl), which never holds the withdrawn fakeram_256x128
ifeq ($(wildcard $(TMN_KIT)/macros.mk),)
  $(error $(TMN_KIT)/macros.mk is missing: run flow/tmn/setup.tcl first, or go through the root Makefile)
endif
include $(TMN_KIT)/macros.mk
export ADDITIONAL_LEFS = $(TMN_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TMN_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(TMN_FLOW)/rc.tcl

# Corners
# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Arithmetic is mapped by ABC's delay script, not by the stock adder map (FAx1, HAxp5), which is
# slow at this clock.
export VERILOG_FILES := $(addprefix $(TMN_ROOT)/,$(shell jq -r '.files[]' $(TMN_DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
# At the stock -v 3 the front end's diagnostics (an unknown module, a syntax error) never reach
# the log, so Yosys runs at full verbosity.
export YOSYS_FLAGS =
export SDC_FILE = $(TMN_ROOT)/constraints/tmn_func.sdc
export TMN_SDC = $(SDC_FILE)
# Path exceptions on register pins, read once the scan flops replace the synthesized ones
export TMN_SDC_PATHS = $(TMN_ROOT)/constraints/tmn_func_paths.sdc
# The shift mode, for the ECO's hold repair at its input ports (flow/tmn/eco_shift.tcl)
export TMN_SDC_SHIFT = $(TMN_ROOT)/constraints/tmn_shift.sdc
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# ABC maps against its own delay model, which has no wires, derates or setup, and at the full
# 943 ps it traded the adders back to ripple chains that missed by up to 800 ps after placement
# (run 003). It gets what is left of the period after clock-to-output (~130 ps), setup (~50),
# uncertainty (28), the 5% derate and about 100 ps of wire.
export ABC_CLOCK_PERIOD_IN_PS = 630
export ABC_AREA ?= 0
# The transfer-function and encoder tables are constant arrays that map to logic, and the
# largest (256 x 17) is above the stock guard of 4,096 bits.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# The core is a strip of about 3.5:1, sized from the synthesized area at 52% utilization
# ('make core-size'). These figures come from the synthesized area of the frozen RTL, 33,092 um2
# (run 011), and are the locked outline: core 475.200 x 133.92 um, die 479.52 x 138.24 um.
export CORE_WIDTH ?= 475.200
export CORE_HEIGHT ?= 133.92
# The floorplan puts the core on whole rows (0.27 um) and place_macro puts each memory's pins on
# the M4 tracks (0.048 um). A margin and a core height that are multiples of 2.16 um satisfy both,
# so the memories can be flush with the south and north core edges.
export CORE_MARGIN_UM ?= 2.16
export DIE_AREA := $(shell echo $(CORE_MARGIN_UM) $(CORE_WIDTH) $(CORE_HEIGHT) | awk '{ print 0, 0, $$2 + 2 * $$1, $$3 + 2 * $$1 }')
export CORE_AREA := $(shell echo $(CORE_MARGIN_UM) $(CORE_WIDTH) $(CORE_HEIGHT) | awk '{ print $$1, $$1, $$2 + $$1, $$3 + $$1 }')

# Macros, pins and blockages are placed at the floorplan step. Setting FOOTPRINT_TCL also keeps
# the stock pin placer from moving the pins again before global placement.
export FOOTPRINT_TCL = $(TMN_FLOW)/floorplan.tcl
export TMN_CHANNEL_UM ?= 8.1
export TMN_MOUTH_UM ?= 4.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export POST_FLOORPLAN_TCL = $(TMN_FLOW)/scan.tcl
export PDN_TCL = $(TMN_FLOW)/pdn.tcl

# Placement
# On the full netlist with the synthesis buffers removed, timing-driven global placement spent
# over 25 minutes in its first virtual repair without finishing. Placement is therefore by wire
# length and routability, and timing is repaired after the tree.
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN ?= 0
export POST_GLOBAL_PLACE_TCL = $(TMN_FLOW)/global_place.tcl
# Each write-mask half of a histogram bank drives 32 memory pins in one column, on which the
# resizer's slew repair strings one buffer per pin (run 015's worst setup path: 25 in series,
# 0.70 ns of the period). Buffer trees are put on those nets ahead of it (flow/tmn/mask_tree.tcl).
export PRE_RESIZE_TCL = $(TMN_FLOW)/resize.tcl
# Setup repair on the detailed placement, over the worst share of the failing endpoints
export POST_DETAIL_PLACE_TCL = $(TMN_FLOW)/place_repair.tcl
export TMN_PLACE_TNS_PERCENT ?= 20
export TMN_PLACE_ITERATIONS ?= 400
export TMN_SCAN_CHAINS = 8

# Clock tree
# Timing repair after the tree runs in clock.tcl, once the port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TMN_FLOW)/clock.tcl
export POST_CTS_TCL = $(TMN_FLOW)/clock.tcl
# The memories' clock pins are held off the tree and hang on it afterwards, each behind a buffer
# of its own placed outside the memory's halo, TMN_BANK_CLOCK_LEAD_PS ahead of the register mean
# (flow/tmn/clock_tree.tcl); the buffer's delay is taken as TMN_BANK_BUFFER_PS until it is
# measured.
export TMN_BANK_CLOCK_LEAD_PS ?= 50
export TMN_BANK_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export TMN_BANK_BUFFER_PS = 20
export TMN_BANK_HALO_UM = 1.08
# The tree builder chooses its own cluster size and diameter (doc/floorplan.rst): on run 013's
# placement it took 20 sinks within 50 um on the ungated branch, and gave a tighter spread of
# arrivals and less clock slew than fixed clusters of 30 within 30 um (run 019).
export CTS_CLUSTER_SIZE =
export CTS_CLUSTER_DIAMETER =
# Cluster buffers on one unbuffered net of the tree, at most (flow/tmn/clock.tcl; empty for the
# builder's own 15)
export TMN_CTS_MAX_FANOUT ?= 8
# Setup margin of the threshold-voltage pass on the routed wires (the ECO's last step,
# flow/tmn/routed.tcl)
export TMN_VT_MARGIN_PS ?= 5
# At most this many rounds, each on the worst path to at most TMN_VT_PATHS failing endpoints
export TMN_VT_ROUNDS ?= 8
export TMN_VT_PATHS ?= 500
export HOLD_SLACK_MARGIN ?= 10
# The ECO's clock step (flow/tmn/eco_clock.tcl), at SS: port registers within the sign-off's 5% of
# the period from the register mean, less a margin for the route that lays their nets again;
# clock slew at SS under 60 ps (TT's limit), since SS read 105.5 ps where TT read 100.8 on run
# 024's worst clock pin; a register's new net has a pin within the reach, takes at most
# TMN_ECO_CLOCK_MAX_ADDED moved pins and has at most TMN_ECO_CLOCK_MAX_PINS pins with them (the
# builder's leaves of tree F hold up to 27). The margin is 15 ps: on run 026's ECO the clock at
# the moved registers came 6 to 17 ps later on the routed nets than on the placement estimate
# of the same nets. Only a port register beyond the limit less TMN_ECO_CLOCK_TRIGGER_PS moves
# (the margin of run 026), so that those just outside the narrower window keep their wires. A
# port register that finds no net within the reach looks up to
# TMN_ECO_CLOCK_PORT_REACH_UM away.
export TMN_PORT_WINDOW_PCT ?= 5
export TMN_ECO_CLOCK_MARGIN_PS ?= 15
export TMN_ECO_CLOCK_TRIGGER_PS ?= 10
export TMN_ECO_CLOCK_SLEW_PS ?= 55
export TMN_ECO_CLOCK_REACH_UM ?= 40
export TMN_ECO_CLOCK_PORT_REACH_UM ?= 60
export TMN_ECO_CLOCK_MAX_PINS ?= 32
export TMN_ECO_CLOCK_MAX_ADDED ?= 6
# The ECO's last round (flow/tmn/eco_slew.tcl): a port register that a slow clock pin takes to
# another net keeps this margin to the port limit on its new net, in the flow's reading
export TMN_ECO_SLEW_PORT_MARGIN_PS ?= 5
# Slew and capacitance are repaired on estimated wires with 20% to spare. In run 012 the tree
# step's repair found 14 slew violations on placement parasitics, and sign-off found 2,291 pins
# over the 320 ps slew limit at SS on the routed layout (BUFx2 stages of fanout 10 in the register
# read decode, up to 716 ps).
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 20
# The repair after the tree works on the worst share of the failing endpoints; at 160,000 cells a
# full pass over every endpoint runs for hours (run 006).
export TNS_END_PERCENT ?= 30
export TMN_CTS_ITERATIONS ?= 600
export SETUP_SLACK_MARGIN ?= 0
# Hold buffers that each of the two hold repairs after global routing (to zero slack, then to the
# margin) may add, at most, in percent of the instances (flow/tmn/grt_repair.tcl): 2% is about
# 3,200 on run 022's tree, where one repair to the margin spent 1.5% (2,427) in its first pass
export TMN_HOLD_BUFFER_PERCENT ?= 2

# Routing
# The checks at clk_cfg registers are repaired for hold one corner at a time after the tree
# (flow/tmn/hold_cfg.tcl). After global routing, slew, setup and then every other hold check are
# repaired on its parasitics in a stage of the project's (flow/tmn/grt_repair.tcl, make route), in
# place of the flow's own incremental repair, which would repair the hold checks at clk_cfg
# registers that OpenSTA misreads with both corners loaded. After detailed routing the timing ECO
# mends what the routed parasitics show, ending with threshold-voltage swaps (flow/tmn/eco.tcl,
# make eco).
export SKIP_INCREMENTAL_REPAIR ?= 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Detailed routing, in the flow's step and in the ECO, runs on this many threads whatever
# NUM_CORES is, so that it repeats exactly. Its memory does not follow the thread count: run
# 015's route peaked at 47.8 GB at 14 threads, run 020's at 47.7 GB at 8, and run 017's ECO route
# at 46.9 GB, with swap, on a 47 GB machine. So no other large job can run beside it whatever the
# count, and 12 of the 15 cores go to it, leaving three to small jobs such as CI.
export TMN_ROUTE_THREADS ?= 12
# Routes of the ECO's changed nets after the first, each with the wires of the cells and nets that
# the failed routes named removed as well, before the ECO routes the whole design again
# (flow/tmn/eco_route.tcl)
export TMN_ECO_ROUTE_RETRIES ?= 2
export PRE_DETAIL_ROUTE_TCL = $(TMN_FLOW)/route_threads.tcl
