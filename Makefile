PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANES ?= 4
RTL_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
FLOW_VARIANT ?= lanes$(LANES)

BUILD := $(PROJECT)/build
WORK_HOME := $(BUILD)/flow
PLATFORM_SETUP := $(BUILD)/platform
RESULTS := $(WORK_HOME)/results/asap7/gumiho_ann/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
export FLOW_HOME

.PHONY: all synth floorplan place cts global-route route eco final ci-place check-floorplan \
  layer-rc signoff trial-synth platform FORCE
all: place

# technology set-up
-include $(PLATFORM_SETUP)/platform.mk

$(PLATFORM_SETUP)/platform.mk: flow/platform_setup.tcl $(wildcard flow/layer_rc.tcl)
	tclsh flow/platform_setup.tcl $(PLATFORM_SETUP)

platform: $(PLATFORM_SETUP)/platform.mk

# OpenROAD-flow-scripts one step at a time, settings on the command line
# because the platform's own DONT_USE_CELLS would override the design's.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) PROJECT=$(PROJECT) PLATFORM_SETUP=$(PLATFORM_SETUP) LANES=$(LANES) \
  RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)" CLOCK_BUFFERS="$(CLOCK_BUFFERS)" \
  SIGNAL_LAYERS="$(SIGNAL_LAYERS)"

# Synthesis maps to LVT and RVT only, so that SLVT enters only where timing
# repair swaps it in and stays under its share of the instances.
DONT_USE = $(DATA_DONT_USE)
SYNTH_DONT_USE = $(DATA_DONT_USE) *_ASAP7_75t_SL

# a stage is redone when the content of its inputs changes: each key file is
# rewritten only when the hash of those inputs differs from the last build.
define content_key
	@mkdir -p $(STAMPS)
	@cat $(2) | sha256sum > $(1).new
	@echo '$(3)' | sha256sum >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

SETTINGS = $(FLOW_HOME) $(LANES) $(SYNTH_DONT_USE) $(CLOCK_BUFFERS) $(SIGNAL_LAYERS)

$(STAMPS)/synth.key: FORCE | $(PLATFORM_SETUP)/platform.mk
	$(call content_key,$@,$(RTL_FILES) flow/config.mk constraints/gumiho_ann.flow.sdc constraints/gumiho_ann.func.sdc $(PLATFORM_SETUP)/platform.mk $(PLATFORM_SETUP)/set_rc.tcl,$(SETTINGS))

$(STAMPS)/floorplan.key: FORCE $(STAMPS)/synth.key
	$(call content_key,$@,$(STAMPS)/synth.key flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl,)

# LANE_FENCES=all or datapath holds each lane in its channel during global
# placement only, as a trial (runs/lane_channels.rst); empty, the keys and
# the hooks are those of the plain flow
LANE_FENCES ?=
LANE_FENCE_RELEASE ?=
LANE_FENCE_READBACK ?=
LANE_FENCE_TOP ?=
LANE_FENCE_LEAF ?=
export LANE_FENCES LANE_FENCE_RELEASE LANE_FENCE_READBACK LANE_FENCE_TOP LANE_FENCE_LEAF
LANE_FENCE_HOOKS = $(if $(LANE_FENCES),PRE_GLOBAL_PLACE_TCL=$(PROJECT)/flow/lane_fences.tcl \
  POST_GLOBAL_PLACE_TCL=$(PROJECT)/flow/lane_fences_release.tcl)

$(STAMPS)/global_place.key: FORCE $(STAMPS)/floorplan.key
	$(call content_key,$@,$(STAMPS)/floorplan.key flow/place_checks.tcl flow/scan_stitch.tcl flow/port_buffers.tcl \
	  $(if $(LANE_FENCES),flow/lane_fences.tcl flow/lane_fences_release.tcl),$(if $(LANE_FENCES),$(LANE_FENCES) $(LANE_FENCE_RELEASE) $(LANE_FENCE_READBACK) $(LANE_FENCE_TOP) $(LANE_FENCE_LEAF))$(if $(MAX_PLACE_STEP_COEF), step $(MAX_PLACE_STEP_COEF)))

$(STAMPS)/synth.done: DONT_USE = $(SYNTH_DONT_USE)
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/global_place.key $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp $(LANE_FENCE_HOOKS)
	touch $@

$(STAMPS)/place.key: FORCE $(STAMPS)/global_place.key
	$(call content_key,$@,$(STAMPS)/global_place.key flow/place_repair.tcl,)

# timing repair after detailed placement, to the placement margin over the
# worst tenth of the failing endpoints; its result is the placed database
$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing PRE_REPAIR_TIMING_POST_PLACE_TCL=$(PROJECT)/flow/place_repair.tcl TNS_END_PERCENT=10
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# clock tree to GDS
ORFS_LAYOUT = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/layout.mk HOLD_CELLS="$(HOLD_CELLS)"

$(STAMPS)/cts.key: FORCE $(STAMPS)/place.key
	$(call content_key,$@,$(STAMPS)/place.key flow/layout.mk flow/clock_tree.tcl flow/clock_gate_split.tcl flow/clock_tree_repair.tcl constraints/gumiho_ann.flow.sdc,$(HOLD_CELLS))

$(STAMPS)/global_route.key: FORCE $(STAMPS)/cts.key
	$(call content_key,$@,$(STAMPS)/cts.key flow/global_route.tcl,)

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	$(ORFS_LAYOUT) do-cts
	touch $@

# The global-route stage runs on one thread. Its pin access stays live
# through repair and is redone in parallel for every cell that repair
# touches, and two runs of run 13's tree at 4 threads ended with different
# access points on one flop and different guides on its clock net, run 12's
# and run 13's layouts (runs/repeatable_build.rst). The single thread costs
# about 45 minutes of pin access.
$(STAMPS)/global_route.done: $(STAMPS)/global_route.key $(STAMPS)/cts.done
	$(ORFS_LAYOUT) do-5_1_grt NUM_CORES=1
	touch $@

$(STAMPS)/route.done: $(STAMPS)/global_route.done
	$(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb
	touch $@

# timing ECO on the routed database: its result replaces 5_route.odb, and
# the final stage takes it unless ECO=0. It repairs on extraction and routes
# the block again from the guides, which ended with no violation on run
# 10's database.
ECO ?= 1
$(STAMPS)/eco.key: FORCE $(STAMPS)/global_route.key
	$(call content_key,$@,$(STAMPS)/global_route.key flow/eco.tcl flow/eco_clock.tcl,)

$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

$(STAMPS)/final.done: $(STAMPS)/route.done $(if $(filter 1,$(ECO)),$(STAMPS)/eco.done)
	$(if $(filter 1,$(ECO)),,cp $(RESULTS)/5_3_routed.odb $(RESULTS)/5_route.odb)
	$(ORFS_LAYOUT) do-finish do-gds
	touch $@

cts: $(STAMPS)/cts.done
eco: $(STAMPS)/eco.done
global-route: $(STAMPS)/global_route.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# floorplan and scan targets, on the database after global or detailed placement
CHECK_FLOORPLAN = FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLATFORM_SETUP=$(PLATFORM_SETUP) \
  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
ci-place: $(STAMPS)/global_place.done
	PLACEMENT_STAGE=global PLACED_DB=$(RESULTS)/3_3_place_gp.odb $(CHECK_FLOORPLAN)
check-floorplan: $(STAMPS)/place.done
	PLACED_DB=$(RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# per-layer R and C fitted to an OpenRCX extraction of the routed block
layer-rc: $(STAMPS)/route.done
	ROUTED_DB=$(RESULTS)/5_route.odb LAYER_RC_OUTPUT=flow/layer_rc.tcl \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract_layer_rc.tcl

# detours and vias of the SRAM output and leaf bus nets on a routed layout
RISK_NETS_DB ?= $(RESULTS)/6_final.odb
.PHONY: risk-nets
risk-nets:
	RISK_NETS_DB=$(RISK_NETS_DB) openroad -exit -no_init -threads 1 scripts/risk_nets.tcl

# IR sources from the bump model over the power grid of the floorplan. The
# file is committed; make signoff writes it again from the final database
# and stops when the committed one differs.
BUMP_SOURCES = signoff/gumiho_ann.bumps.toml
BUMP_DB ?= $(RESULTS)/2_floorplan.odb
.PHONY: bump-sources
bump-sources:
	BUMP_DB=$(BUMP_DB) BUMP_OUTPUT=$(BUMP_SOURCES) BUMP_SOURCE="the floorplan stage" \
	  openroad -exit -no_init -threads 1 scripts/bump_sources.tcl

# sign-off of a clean checkout of HEAD, rebuilt to GDS. The command reads
# the sources here and the layout there, so the working tree must match HEAD.
# The checkout's build folder stays, and its content keys redo each flow
# stage whose inputs' content differs from the last build; remove
# build/signoff_tree to rebuild everything.
# It runs even when an own check fails, so that every failure is reported.
# Release 1.3's ECO then runs on the final database, and release 1.4's ECO
# on release 1.3's final database. Each level is signed off in its own
# configuration: release 1.2's checks and sign-off run beside the ECOs, and
# release 1.3's beside release 1.4's ECO. Their output goes to logs in the
# build folder and is printed at the end.
# The hand-off views are built ahead of sign-off, which compares them with
# the committed ones.
CLEAN_TREE = $(BUILD)/signoff_tree
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, for
# the record check of later runs to compare with
SIGNOFF_RECORD ?=
CLEAN_RESULTS = $(CLEAN_TREE)/build/flow/results/asap7/gumiho_ann/lanes4
CLEAN_ECO_RESULTS = $(CLEAN_TREE)/build/flow/results/asap7/gumiho_ann/lanes4_eco
CLEAN_INDEX_RESULTS = $(CLEAN_TREE)/build/flow/results/asap7/gumiho_ann/lanes4_index
CLEAN_LOGS = $(patsubst $(PROJECT)/%,%,$(CLEAN_TREE))/build/flow/logs/asap7/gumiho_ann
BASE_VARS = -D results=$(patsubst $(PROJECT)/%,%,$(CLEAN_RESULTS))
ECO_VARS = $(BASE_VARS) -D eco=$(patsubst $(PROJECT)/%,%,$(CLEAN_ECO_RESULTS))
INDEX_VARS = $(ECO_VARS) -D index=$(patsubst $(PROJECT)/%,%,$(CLEAN_INDEX_RESULTS))
signoff:
	git diff --quiet HEAD -- rtl tb tests model constraints signoff design.json eco || { echo "signoff: the working tree differs from HEAD"; exit 1; }
	mkdir -p $(CLEAN_TREE)
	find $(CLEAN_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive HEAD | tar -x -C $(CLEAN_TREE)
	$(MAKE) -C $(CLEAN_TREE) final NUM_CORES=$(NUM_CORES)
	BUMP_DB=$(CLEAN_RESULTS)/6_final.odb BUMP_OUTPUT=$(BUILD)/bumps_final.toml BUMP_SOURCE="the floorplan stage" \
	  openroad -exit -no_init -threads 1 scripts/bump_sources.tcl
	cmp $(BUILD)/bumps_final.toml $(BUMP_SOURCES) || { echo "signoff: $(BUMP_SOURCES) does not match the final power grid; run make bump-sources"; exit 1; }
	$(MAKE) eco-tree eco-index-tree
	status=0; \
	{ \
	  base_status=0; \
	  $(MAKE) -C $(CLEAN_TREE) -k check-floorplan own_checks NUM_CORES=$(NUM_CORES) \
	    SCAN_FLUSH_DB=$(CLEAN_RESULTS)/6_final.odb CLOCK_TREE_DB=$(CLEAN_RESULTS)/6_final.odb \
	    CLOCK_TREE_SPEF=$(CLEAN_RESULTS)/6_final.spef || base_status=1; \
	  $(MAKE) -j3 handoff RESULTS=$(CLEAN_RESULTS) CLOCK_TREE_LOGS=$(CLEAN_TREE)/build/own_checks HANDOFF_JOBS=3 || base_status=1; \
	  signoff run signoff/gumiho_ann.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff_full $(BASE_VARS) || base_status=1; \
	  exit $$base_status; \
	} > $(BUILD)/signoff_base.log 2>&1 & base_job=$$!; \
	$(MAKE) -C $(CLEAN_TREE) eco-layout NUM_CORES=$(NUM_CORES) || status=1; \
	{ \
	  eco_status=0; \
	  $(MAKE) -C $(CLEAN_TREE) -k eco-checks NUM_CORES=$(NUM_CORES) || eco_status=1; \
	  $(MAKE) eco-handoff RESULTS=$(CLEAN_RESULTS) ECO_RESULTS=$(CLEAN_ECO_RESULTS) ECO_OWN_CHECKS=$(CLEAN_TREE)/build/own_checks_eco || eco_status=1; \
	  signoff run signoff/gumiho_ann_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff_eco $(ECO_VARS) \
	    -D ecolog=$(CLEAN_LOGS)/lanes4_eco/5_5_read_error.log || eco_status=1; \
	  exit $$eco_status; \
	} > $(BUILD)/signoff_eco.log 2>&1 & eco_job=$$!; \
	$(MAKE) -C $(CLEAN_TREE) eco-index-layout NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) -C $(CLEAN_TREE) -k eco-index-checks NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) eco-index-handoff INDEX_RESULTS=$(CLEAN_INDEX_RESULTS) INDEX_OWN_CHECKS=$(CLEAN_TREE)/build/own_checks_index || status=1; \
	signoff run signoff/gumiho_ann_index.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff_index $(INDEX_VARS) \
	  -D indexlog=$(CLEAN_LOGS)/lanes4_index/5_5_descriptor_index.log || status=1; \
	wait $$base_job || status=1; \
	wait $$eco_job || status=1; \
	cat $(BUILD)/signoff_base.log $(BUILD)/signoff_eco.log; \
	exit $$status

# trial synthesis at three lane counts; make -j3 runs them side by side
TRIAL_LANES = 3 4 6
trial-synth: $(addprefix trial-synth-,$(TRIAL_LANES))
	@for lanes in $(TRIAL_LANES); do \
	  awk -v lanes=$$lanes '/ cells$$/ && !total {total = $$1} /DFF|SDF/ {flops += $$1} \
	    END {printf "LANES %d: %d cells, %d flops\n", lanes, total, flops}' \
	    $(WORK_HOME)/reports/asap7/gumiho_ann/lanes$$lanes/synth_stat.txt; \
	done | tee $(WORK_HOME)/trial_synth.txt

trial-synth-%: $(PLATFORM_SETUP)/platform.mk
	$(MAKE) --no-print-directory synth LANES=$* FLOW_VARIANT=lanes$*

# continuous integration: model, bench, coverage and mutants beside the flow
# through global placement, then the early sign-off on the placed database
SIGNOFF_CORES ?= 6
SIGNOFF_RUN = signoff run signoff/gumiho_ann.toml -j $(SIGNOFF_CORES)

.PHONY: ci ci-model ci-bench ci-early ci-eco ci-index
ci: ci-model ci-bench ci-early ci-eco ci-index

ci-model:
	python3 model/gumiho_model.py --self-test
	python3 model/make_cases.py
	git diff --exit-code -- tests/cases

ci-bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff_ci_bench

ci-early: ci-place
	$(SIGNOFF_RUN) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff_ci_early

# Release 1.3's and 1.4's patched copies: their models and cases, then
# their benches. The coverage check also runs the extra benches, the new
# tests among them, and fails on any run that does not pass.
ci-eco: eco-model
	signoff run signoff/gumiho_ann_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff_ci_eco

ci-index: eco-index-model
	signoff run signoff/gumiho_ann_index.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff_ci_index

include flow/own_checks.mk
include flow/handoff.mk
include eco/eco.mk
