LEVEL ?= lz_engine
THREADS ?= 4
BUILD_DIR ?= build

include flow/$(LEVEL).mk
# a level's settings of the ECO round, in a file of their own, count from that stage only: the
# level file above counts from the floorplan on
ECO_SETTINGS = $(wildcard flow/$(LEVEL).eco.mk)
ifneq ($(ECO_SETTINGS),)
include $(ECO_SETTINGS)
endif

FLOW_DIR = flow
LEVEL_DIR = flow/$(LEVEL)
TECH_DIR = $(BUILD_DIR)/tech
RESULT_DIR = $(BUILD_DIR)/$(LEVEL)
VIEW_DIR = $(RESULT_DIR)/views
CORNERS = ss
VIEW_SOURCE ?= place

# later stages, for a level whose settings leave them out
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_MEMORY_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_CLOCK_PORT ?= clk
CTS_CLOCK_GATE ?=
CTS_CLUSTER_SIZE ?=
CTS_CLUSTER_DIAMETER ?=
CTS_SETUP_MARGIN ?= 40
HOLD_MARGIN ?= 15
MIN_CLOCK_ROUTING_LAYER ?= M4
ROUTE_ADJUSTMENT ?= 0.25
ROUTE_SETUP_MARGIN ?= 25
ROUTE_HOLD_SETUP_MARGIN ?= $(ROUTE_SETUP_MARGIN)
# extraction read slews up to 5% above the global route's estimate, and 41 pins over the limit
ROUTE_SLEW_MARGIN ?= 20
ROUTE_START_SLACK ?= 0
# rounds of hold repair on the closed global routes, while hold misses there (flow/scripts/route.tcl)
ROUTE_HOLD_ROUNDS ?= 2
ROUTE_THREADS ?= 8
# a layer above the top routing layer that global routing sees with no capacity (flow/scripts/route.tcl)
ROUTE_GUARD_LAYER ?=
# a level that sets ECO = 1 gets a round of timing repair on its routed database (flow/scripts/eco.tcl),
# and its finish stage reads that round's database
ECO ?=
ECO_SETUP_MARGIN ?= 10
# the ECO round's hold target for its delay buffers (flow/scripts/eco.tcl)
ECO_HOLD_MARGIN ?= 5
# the setup margin that the ECO round's clock swaps for hold may take setup down to, before its
# setup swaps take it back over ECO_SETUP_MARGIN (flow/scripts/eco.tcl)
ECO_CLOCK_HOLD_SETUP_MARGIN ?= 10
# 0: the ECO round makes threshold swaps only, and routes nothing
ECO_HOLD_BUFFERS ?= 1
# 1: the ECO round repairs the slew left at SS after its swaps (flow/scripts/eco.tcl): the signal
# nets over their limit are routed again with their vertical runs of ECO_PROMOTE_LENGTH um or more
# on M7, and the register clock pins over ECO_CLOCK_SLEW ps get a buffer of their own
ECO_WIDE_WIRES ?= 0
ECO_CLOCK_SLEW ?= 60
ECO_PROMOTE_LENGTH ?= 20
# on nets over ECO_SLEW_SPLIT ps, the loads farther than ECO_SLEW_REACH um from the end of such a
# run get a buffer at that end
ECO_SLEW_SPLIT ?= 400
ECO_SLEW_REACH ?= 40
# with a target under the limit (ps at SS, 0 for none), nets with a load over it and a vertical run
# of ECO_PROMOTE_LENGTH um or more are routed again with that run on M7 too
ECO_SLEW_TARGET ?= 0
FINISH_SOURCE = $(if $(ECO),eco,route)
FILL_CELLS ?= $(foreach tag,R L SL,DECAPx4_ASAP7_75t_$(tag) DECAPx1_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

export FLOW_DIR LEVEL_DIR TECH_DIR RESULT_DIR BUILD_DIR THREADS CORNERS RC_FILE
BLOCK_PARAMETERS ?=
export DESIGN RTL_FILES SYNTH_BLACKBOXES BLOCK_PARAMETERS BLOCKS CLOCK_PERIOD SDC_FILES
export DIE_AREA CORE_AREA MACRO_ORIENTATIONS MACRO_HALO TAP_DISTANCE
export PIN_LAYERS PIN_PITCH PIN_GROUP_GAP PIN_CORNER_MARGIN PIN_SIZE_M3 PIN_SIZE_M5
export PDN_M5_PITCH PDN_M6_PITCH SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_FIRST SCAN_OWN_CLOCKS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY PLACE_SETUP_MARGIN SLVT_REPAIR SLVT_CAP VIEW_SOURCE
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MEMORY_BUFFER CTS_CLOCK_PORT CTS_CLOCK_GATE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_SETUP_MARGIN HOLD_MARGIN
export MIN_CLOCK_ROUTING_LAYER ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_HOLD_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_START_SLACK ROUTE_HOLD_ROUNDS ROUTE_THREADS ROUTE_GUARD_LAYER ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_HOLD_SETUP_MARGIN ECO_HOLD_BUFFERS ECO_WIDE_WIRES ECO_CLOCK_SLEW ECO_PROMOTE_LENGTH ECO_SLEW_SPLIT ECO_SLEW_REACH ECO_SLEW_TARGET FINISH_SOURCE FILL_CELLS

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
# another level is built by a make of its own, which must see none of this level's settings in
# its environment: a variable that its own file leaves unset would be taken from this level (the
# top's hooks and scan settings reached the partition's stage keys that way)
LEVEL_SETTINGS = $(filter-out MAKE% MFLAGS CURDIR SHELL,$(foreach v,$(.VARIABLES),$(if $(filter file override,$(origin $(v))),$(if $(findstring .,$(v)),,$(v)))))
SUB_MAKE = env $(addprefix -u ,$(LEVEL_SETTINGS)) $(MAKE)
# wire RC before extraction, fitted on each level's own routed nets
RC_FILE = flow/tech/rc_$(LEVEL).tcl
TECH_FILES = $(TECH_DIR)/cells.tcl $(RC_FILE) flow/scripts/open.tcl
BLOCK_VIEWS = $(foreach block,$(BLOCKS),$(BUILD_DIR)/$(block)/views/$(block).lef)
# a level's scripts count from the floorplan on, except the hooks of later stages, which count from their own
GLOBAL_PLACE_HOOK_FILES ?=
PLACE_HOOK_FILES ?=
CTS_HOOK_FILES ?=
ROUTE_HOOK_FILES ?=
ECO_HOOK_FILES ?=
STAGE_HOOK_FILES = $(GLOBAL_PLACE_HOOK_FILES) $(PLACE_HOOK_FILES) $(CTS_HOOK_FILES) $(ROUTE_HOOK_FILES) $(ECO_HOOK_FILES)
LEVEL_FILES = $(filter-out $(STAGE_HOOK_FILES),flow/$(LEVEL).mk $(wildcard $(LEVEL_DIR)/*.tcl))

.PHONY: help tech rc synth floorplan pdn global_place place cts route eco finish gds views image ci-place ci-synth-top signoff clean FORCE
.DELETE_ON_ERROR:

help:
	@echo "make tech           liberty copies and cell lists in $(TECH_DIR)"
	@echo "make rc             refit flow/tech/rc_LEVEL.tcl to the routed level's extraction"
	@echo "make synth          yosys netlist and cell count of LEVEL (default lz_engine)"
	@echo "make floorplan      outline, macros, pins and taps"
	@echo "make pdn            power grid and supply checks"
	@echo "make global_place   scan flops, chains and global placement"
	@echo "make place          repair, detailed placement and timing report"
	@echo "make cts            clock tree, setup repair and hold repair"
	@echo "make route          global route, repair, detailed route and extracted timing"
	@echo "make eco            a round of timing repair and rerouting on the routed database (levels with ECO = 1)"
	@echo "make finish         fill, final database, DEF and netlist"
	@echo "make gds            final GDS streamed by KLayout"
	@echo "make views          abstract LEF and SS, TT and FF timing models (VIEW_SOURCE=final: routed, with netlist, SPEF and SDC)"
	@echo "make image          layout picture of the placed level"
	@echo "make ci-place       lz_engine through global placement, as CI runs it"
	@echo "make ci-synth-top   lz_cluster netlist with lz_engine as a black box"
	@echo "make signoff        every level to GDS, its sign-off run, and the project's own checks (hours)"

# a stage key is rewritten only when the content of its inputs or its settings changes
define key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a lock keeps two makes from running stages of one level at the same time
define run
	@mkdir -p $(RESULT_DIR)/logs
	@echo "$(LEVEL) $(1)"
	@start=$$(date +%s); \
	if flock $(RESULT_DIR)/logs/.lock $(2) > $(RESULT_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(RESULT_DIR)/logs/$(1).log; exit 1; \
	fi
endef

FORCE:

tech: $(TECH_DIR)/cells.tcl

$(TECH_DIR)/tech.key: flow/tech/setup.tcl FORCE
	$(call key,$(FLOW_HOME))

$(TECH_DIR)/cells.tcl: $(TECH_DIR)/tech.key
	$(OPENROAD) flow/tech/setup.tcl

# wire RC before extraction, fitted to the routed level and its SPEF; the output is committed
rc:
	THREADS=$(THREADS) python3 flow/tech/fit_rc.py --db $(RESULT_DIR)/route.odb --spef $(RESULT_DIR)/route.spef --rc $(RC_FILE)

synth: $(RESULT_DIR)/synth.v

$(RESULT_DIR)/synth.key: $(RTL_FILES) flow/scripts/synth.tcl flow/scripts/abc.script $(TECH_DIR)/cells.tcl FORCE
	$(call key,$(DESIGN) $(SYNTH_BLACKBOXES) $(BLOCK_PARAMETERS) $(CLOCK_PERIOD))

$(RESULT_DIR)/synth.v: $(RESULT_DIR)/synth.key
	$(call run,synth,yosys -c flow/scripts/synth.tcl)

floorplan: $(RESULT_DIR)/floorplan.odb

$(RESULT_DIR)/floorplan.key: $(RESULT_DIR)/synth.v $(SDC_FILES) flow/scripts/floorplan.tcl $(LEVEL_FILES) $(TECH_FILES) $(BLOCK_VIEWS) FORCE
	$(call key,$(DIE_AREA) $(CORE_AREA) $(MACRO_ORIENTATIONS) $(MACRO_HALO) $(TAP_DISTANCE) $(PIN_LAYERS) $(PIN_PITCH) $(PIN_GROUP_GAP) $(PIN_CORNER_MARGIN))

$(RESULT_DIR)/floorplan.odb: $(RESULT_DIR)/floorplan.key
	$(call run,floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)

pdn: $(RESULT_DIR)/pdn.odb

$(RESULT_DIR)/pdn.key: $(RESULT_DIR)/floorplan.odb flow/scripts/pdn.tcl $(LEVEL_FILES) $(TECH_FILES) FORCE
	$(call key,$(PDN_M5_PITCH) $(PDN_M6_PITCH))

$(RESULT_DIR)/pdn.odb: $(RESULT_DIR)/pdn.key
	$(call run,pdn,$(OPENROAD) flow/scripts/pdn.tcl)

global_place: $(RESULT_DIR)/global_place.odb

$(RESULT_DIR)/global_place.key: $(RESULT_DIR)/pdn.odb $(SDC_FILES) flow/scripts/global_place.tcl $(TECH_FILES) $(GLOBAL_PLACE_HOOK_FILES) FORCE
	$(call key,$(PLACE_DENSITY) $(SCAN_ENABLE) $(SCAN_IN) $(SCAN_OUT) $(SCAN_CHAINS) $(SCAN_FIRST) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SCAN_OWN_CLOCKS))

$(RESULT_DIR)/global_place.odb: $(RESULT_DIR)/global_place.key
	$(call run,global_place,$(OPENROAD) flow/scripts/global_place.tcl)

place: $(RESULT_DIR)/place.odb

$(RESULT_DIR)/place.key: $(RESULT_DIR)/global_place.odb $(SDC_FILES) flow/scripts/place.tcl $(TECH_FILES) $(PLACE_HOOK_FILES) FORCE
	$(call key,$(PLACE_SETUP_MARGIN) $(SLVT_REPAIR) $(SLVT_CAP))

$(RESULT_DIR)/place.odb: $(RESULT_DIR)/place.key
	$(call run,place,env CORNERS="ss ff" $(OPENROAD) flow/scripts/place.tcl)

cts: $(RESULT_DIR)/cts.odb

$(RESULT_DIR)/cts.key: $(RESULT_DIR)/place.odb $(SDC_FILES) flow/scripts/cts.tcl flow/scripts/report.tcl $(TECH_FILES) $(CTS_HOOK_FILES) FORCE
	$(call key,$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MEMORY_BUFFER) $(CTS_CLOCK_PORT) $(CTS_CLOCK_GATE) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(CLOCK_BALANCE_BUFFER) $(CLOCK_BALANCE_TOLERANCE))

$(RESULT_DIR)/cts.odb: $(RESULT_DIR)/cts.key
	$(call run,cts,env CORNERS="ss ff" $(OPENROAD) flow/scripts/cts.tcl)

route: $(RESULT_DIR)/route.odb

$(RESULT_DIR)/route.key: $(RESULT_DIR)/cts.odb $(SDC_FILES) flow/scripts/route.tcl flow/scripts/report.tcl flow/scripts/shift_paths.tcl $(TECH_FILES) $(ROUTE_HOOK_FILES) FORCE
	$(call key,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(ROUTE_ADJUSTMENT) $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_SETUP_MARGIN) $(ROUTE_SLEW_MARGIN) $(ROUTE_START_SLACK) $(ROUTE_HOLD_ROUNDS) $(ROUTE_THREADS) $(HOLD_MARGIN) $(ROUTE_GUARD_LAYER))

# detailed routing runs on its own fixed thread count
$(RESULT_DIR)/route.odb: $(RESULT_DIR)/route.key
	$(call run,route,env CORNERS="ss ff" openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/scripts/route.tcl)

eco: $(RESULT_DIR)/eco.odb

$(RESULT_DIR)/eco.key: $(RESULT_DIR)/route.odb $(SDC_FILES) flow/scripts/eco.tcl flow/scripts/vt_swap.tcl flow/scripts/report.tcl flow/scripts/shift_paths.tcl $(TECH_FILES) $(ECO_SETTINGS) $(ECO_HOOK_FILES) FORCE
	$(call key,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(ROUTE_ADJUSTMENT) $(ROUTE_GUARD_LAYER) $(ROUTE_THREADS) $(HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_HOLD_SETUP_MARGIN) $(ECO_HOLD_BUFFERS) $(ECO_WIDE_WIRES) $(ECO_CLOCK_SLEW) $(ECO_PROMOTE_LENGTH) $(ECO_SLEW_SPLIT) $(ECO_SLEW_REACH) $(ECO_SLEW_TARGET))

$(RESULT_DIR)/eco.odb: $(RESULT_DIR)/eco.key
	$(call run,eco,env CORNERS="ss ff" openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/scripts/eco.tcl)

finish: $(RESULT_DIR)/final.odb

$(RESULT_DIR)/final.key: $(RESULT_DIR)/$(FINISH_SOURCE).odb flow/scripts/finish.tcl $(TECH_FILES) FORCE
	$(call key,$(FILL_CELLS))

$(RESULT_DIR)/final.odb: $(RESULT_DIR)/final.key
	$(call run,finish,$(OPENROAD) flow/scripts/finish.tcl)

$(RESULT_DIR)/final.def $(RESULT_DIR)/final.v: $(RESULT_DIR)/final.odb
	@test -f $@

# the layer map is the one in the platform's .lyt, whose LEF paths count from the DEF's folder
gds: $(RESULT_DIR)/final.gds

$(RESULT_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_DIR)/cells.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(RESULT_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(BLOCK_VIEWS))

# the memories have no layout and stay black boxes in the GDS; a level with partitions merges their GDS
BLOCK_GDS = $(foreach block,$(BLOCKS),$(BUILD_DIR)/$(block)/final.gds)
$(RESULT_DIR)/final.gds: $(RESULT_DIR)/final.def $(RESULT_DIR)/klayout.lyt $(BLOCK_GDS)
	$(call run,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(RESULT_DIR)/final.def \
	  -rd in_files="$(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(abspath $(BLOCK_GDS))" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(RESULT_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

image: $(RESULT_DIR)/$(VIEW_SOURCE).png

$(RESULT_DIR)/$(VIEW_SOURCE).png: $(RESULT_DIR)/$(VIEW_SOURCE).odb flow/scripts/image.tcl
	$(call run,image,env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/scripts/image.tcl)

# each timing model comes from a session with its own corner alone
views: $(VIEW_DIR)/$(DESIGN).lef $(foreach corner,ss tt ff,$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

$(VIEW_DIR)/views.key: $(RESULT_DIR)/$(VIEW_SOURCE).odb $(SDC_FILES) flow/scripts/views.tcl $(TECH_FILES) FORCE
	$(call key,$(VIEW_SOURCE))

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/views.key
	$(call run,views_$*,env CORNERS=$* $(OPENROAD) flow/scripts/views.tcl)

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/$(DESIGN)_ss.lib
	@test -f $@

ci-place:
	$(SUB_MAKE) LEVEL=lz_engine global_place

ci-synth-top:
	$(SUB_MAKE) LEVEL=lz_cluster synth

$(BLOCK_VIEWS): FORCE
	$(SUB_MAKE) LEVEL=$(notdir $(@D:/views=)) VIEW_SOURCE=final views

# every level to GDS in order, the engine's routed views first (the top reads them), each level's sign-off run,
# then the own checks. The engine's sign-off runs beside the top's stages, on
# SIGNOFF_SIDE_THREADS, since the top reads only the engine's views; a level whose stage fails
# stops the target there. The own checks run whatever the top's sign-off says, and the target
# fails if any of the three fails. SIGNOFF_FLAGS passes flags to both sign-off runs (--record
# writes their figures to runs/signoff.csv). Detailed routing and the ECO round take
# SIGNOFF_THREADS too, in place of a level's ROUTE_THREADS.
SIGNOFF_THREADS ?= 14
SIGNOFF_SIDE_THREADS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = $(SUB_MAKE) THREADS=$(SIGNOFF_THREADS) ROUTE_THREADS=$(SIGNOFF_THREADS)
signoff:
	@test "$(BUILD_DIR)" = build || { echo "make signoff: sign-off reads build/, so BUILD_DIR must be build"; exit 1; }
	$(SIGNOFF_MAKE) LEVEL=lz_engine finish gds
	$(SIGNOFF_MAKE) LEVEL=lz_engine VIEW_SOURCE=final views
	@status=0; \
	echo "signoff run signoff/lz_engine.toml beside the top's stages (log in build/signoff_lz_engine.log)"; \
	signoff run signoff/lz_engine.toml -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS) > build/signoff_lz_engine.log 2>&1 & \
	engine=$$!; \
	$(SIGNOFF_MAKE) LEVEL=lz_cluster VIEW_SOURCE=final finish gds || status=2; \
	wait $$engine || status=1; \
	tail -40 build/signoff_lz_engine.log; \
	if [ $$status = 2 ]; then exit 1; fi; \
	signoff run signoff/lz_cluster.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SUB_MAKE) -k CHECK_THREADS=$(SIGNOFF_THREADS) checks || status=1; \
	exit $$status

clean:
	rm -rf $(RESULT_DIR)
include checks/checks.mk
include flow/handoff.mk
