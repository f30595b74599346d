# Release 1.3: the query's read error in its result entries, as a functional
# ECO on release 1.2's routed database. The RTL, model, bench and cases of
# release 1.2 stay as committed; the patches below are applied to a copy.
ECO_TREE := $(BUILD)/eco/tree
ECO_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch bench.patch cases.patch))
ECO_COPIED := rtl tb tests model

# The copy is written beside the old one and takes its place only where a
# file's content differs, so that unchanged files keep their dates.
define patched_tree
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp -r $(ECO_COPIED) $(1).new/
	@for patch in $(2); do \
	  patch -s -d $(1).new -p1 --no-backup-if-mismatch < $$patch || { echo "$(3): $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(1)
	@rsync -rc --delete $(1).new/ $(1)/
	@rm -rf $(1).new
	@echo "$(3): $(1) with $(notdir $(2))"
endef

.PHONY: eco-tree
eco-tree:
	$(call patched_tree,$(ECO_TREE),$(ECO_PATCHES),eco-tree)

# reference netlist: the patched RTL through the same synthesis
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/gumiho_ann/$(ECO_VARIANT)
ECO_RTL_FILES = $(patsubst $(PROJECT)/rtl/%,$(ECO_TREE)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: eco-tree
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_VARIANT) RTL_FILES="$(ECO_RTL_FILES)"

# the patch: new registers and their cones, from the reference netlist
ECO_BASE ?= $(RESULTS)
ECO_PATCH = $(ECO_RESULTS)/eco_patch.tcl
ECO_STAMPS := $(WORK_HOME)/stamps/$(ECO_VARIANT)

.PHONY: eco-patch eco-layout eco-checks eco-handoff eco-update-views
eco-patch: eco-synth
	python3 eco/cone.py --reference $(ECO_RESULTS)/1_2_yosys.v --frozen $(ECO_BASE)/1_2_yosys.v --output $(ECO_PATCH)

# The ECO opens release 1.2's final database, with the flow's extraction of
# it for the figures before the edits, and is written as the fill stage of
# its own variant, from which the flow's report and GDS stages make the
# final files. It is redone when the scripts, the patch or the frozen
# layout's netlist and extraction differ.
ECO_KEY_INPUTS = eco/functional_eco.tcl eco/cone.py $(ECO_PATCH) $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.spef
eco-layout: eco-patch
	@mkdir -p $(ECO_STAMPS)
	@cat $(ECO_KEY_INPUTS) | grep -v '^\*DATE' | sha256sum > $(ECO_STAMPS)/layout.key.new
	@if cmp -s $(ECO_STAMPS)/layout.key.new $(ECO_STAMPS)/layout.key && [ -f $(ECO_STAMPS)/layout.done ]; then \
	  echo "eco-layout: unchanged, kept"; rm $(ECO_STAMPS)/layout.key.new; \
	else \
	  rm -f $(ECO_STAMPS)/layout.done && mv $(ECO_STAMPS)/layout.key.new $(ECO_STAMPS)/layout.key && \
	  cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb && \
	  cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc && \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_read_error \
	    FLOW_VARIANT=$(ECO_VARIANT) ECO_PATCH=$(ECO_PATCH) ECO_SPEF=$(ECO_BASE)/6_final.spef ECO_STAGE=5_5_read_error ECO_PREFIX=eco && \
	  $(MAKE) --no-print-directory eco-final && \
	  touch $(ECO_STAMPS)/layout.done; \
	fi
	@test -f $(ECO_STAMPS)/layout.done

.PHONY: eco-final
eco-final:
	$(ORFS_LAYOUT) do-6_report do-gds FLOW_VARIANT=$(ECO_VARIANT)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# the own checks on the ECO's layout; the floorplan is release 1.2's
ECO_OWN_CHECKS = $(BUILD)/own_checks_eco
eco-checks:
	@status=0; \
	FLOORPLAN_DB=$(ECO_BASE)/2_floorplan.odb PLACED_DB=$(ECO_RESULTS)/5_5_read_error.odb PLATFORM_SETUP=$(PLATFORM_SETUP) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_eco.log 2>&1 || status=1; \
	grep -E '^(miss|FLOORPLAN|Error)' $(BUILD)/check_floorplan_eco.log; \
	python3 eco/new_endpoints.py $(WORK_HOME)/logs/asap7/gumiho_ann/$(ECO_VARIANT)/5_5_read_error.log || status=1; \
	$(MAKE) --no-print-directory -k scan_flush reset_sim reset_sim_final clock_tree clock_slew slvt_share correlation \
	  OWN_CHECKS=$(ECO_OWN_CHECKS) RESULTS=$(ECO_RESULTS) SCAN_FLUSH_DB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_TREE_DB=$(ECO_RESULTS)/6_final.odb CLOCK_TREE_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory -k utilization stage_margins OWN_CHECKS=$(ECO_OWN_CHECKS) RESULTS=$(ECO_BASE) || status=1; \
	exit $$status

# hand-off views of the ECO's layout
eco-handoff:
	$(MAKE) --no-print-directory -j3 handoff RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(BUILD)/handoff_eco \
	  CLOCK_TREE_LOGS=$(ECO_OWN_CHECKS) HANDOFF_JOBS=3

# The ECO's committed models, which sign-off compares with a fresh build;
# its LEF is compared with release 1.2's, which it must equal.
eco-update-views:
	mkdir -p views/eco
	cp $(BUILD)/handoff_eco/gumiho_ann_slow.lib $(BUILD)/handoff_eco/gumiho_ann_typical.lib \
	  $(BUILD)/handoff_eco/gumiho_ann_fast.lib views/eco/

# Cases of release 1.3: make_cases.py of the patched model writes them in
# the copy, and eco/cases.patch is their difference from tests/cases.
# eco-model fails when the copy's model writes other cases than the patch.
define cases_patch
	python3 $(2)/model/make_cases.py
	@rm -rf $(BUILD)/$(5)_cases_diff
	@mkdir -p $(BUILD)/$(5)_cases_diff
	@ln -s $(1) $(BUILD)/$(5)_cases_diff/a
	@ln -s $(2) $(BUILD)/$(5)_cases_diff/b
	@cd $(BUILD)/$(5)_cases_diff && { \
	  echo "# generated by make $(5)-cases-patch from make_cases.py of the patched model, do not edit"; \
	  for name in $$(ls a/tests/cases/*.txt b/tests/cases/*.txt | xargs -n1 basename | sort -u); do \
	    diff -uN a/tests/cases/$$name b/tests/cases/$$name > diff.out; \
	    test $$? -le 1 || exit 1; \
	    test -s diff.out || continue; \
	    echo "diff -uN a/tests/cases/$$name b/tests/cases/$$name"; \
	    sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' diff.out; \
	  done; \
	} > $(PROJECT)/$(3).new
	@mv $(PROJECT)/$(3).new $(PROJECT)/$(3)
	@echo "$(5)-cases-patch: $(3) written"
endef

define check_cases
	python3 $(1)/model/gumiho_model.py --self-test
	@rm -rf $(BUILD)/$(2)_cases_applied
	@cp -r $(1)/tests/cases $(BUILD)/$(2)_cases_applied
	python3 $(1)/model/make_cases.py
	@diff -rq $(BUILD)/$(2)_cases_applied $(1)/tests/cases || { echo "$(2)-model: make_cases.py writes other cases than $(3); run make $(2)-cases-patch"; exit 1; }
endef

.PHONY: eco-cases-patch eco-model
eco-cases-patch:
	@$(MAKE) --no-print-directory eco-tree ECO_PATCHES="$(filter-out eco/cases.patch,$(ECO_PATCHES))"
	$(call cases_patch,$(PROJECT),$(ECO_TREE),eco/cases.patch,,eco)

eco-model: eco-tree
	$(call check_cases,$(ECO_TREE),eco,eco/cases.patch)

# Release 1.4: the descriptor index mend, as a functional ECO on release
# 1.3's routed database. Its copy takes release 1.3's patches and then its
# own, and its cases patch is the difference from release 1.3's cases.
INDEX_TREE := $(BUILD)/eco_index/tree
INDEX_OWN_PATCHES := $(wildcard $(addprefix eco/,index.patch index_model.patch index_bench.patch index_cases.patch))
INDEX_PATCHES := $(ECO_PATCHES) $(INDEX_OWN_PATCHES)

.PHONY: eco-index-tree eco-index-cases-patch eco-index-model
eco-index-tree:
	$(call patched_tree,$(INDEX_TREE),$(INDEX_PATCHES),eco-index-tree)

eco-index-cases-patch: eco-tree
	@$(MAKE) --no-print-directory eco-index-tree INDEX_PATCHES="$(filter-out eco/index_cases.patch,$(INDEX_PATCHES))"
	$(call cases_patch,$(ECO_TREE),$(INDEX_TREE),eco/index_cases.patch,,eco-index)

eco-index-model: eco-index-tree
	$(call check_cases,$(INDEX_TREE),eco-index,eco/index_cases.patch)

# reference netlist of release 1.4 and its patch against release 1.3's final
# netlist, whose names are those of release 1.3's database. Synthesis maps
# the upper half of the 26-bit address sum anew once its top input changes,
# so the patch carries it and takes up to 100 cells.
INDEX_VARIANT := $(FLOW_VARIANT)_index
INDEX_RESULTS := $(WORK_HOME)/results/asap7/gumiho_ann/$(INDEX_VARIANT)
INDEX_RTL_FILES = $(patsubst $(PROJECT)/rtl/%,$(INDEX_TREE)/rtl/%,$(RTL_FILES))
INDEX_BASE ?= $(ECO_RESULTS)
INDEX_PATCH = $(INDEX_RESULTS)/eco_patch.tcl
INDEX_STAMPS := $(WORK_HOME)/stamps/$(INDEX_VARIANT)
INDEX_STAGE := 5_5_descriptor_index

.PHONY: eco-index-synth eco-index-patch eco-index-layout eco-index-final eco-index-checks eco-index-handoff eco-index-update-views
eco-index-synth: eco-index-tree
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(INDEX_VARIANT) RTL_FILES="$(INDEX_RTL_FILES)"

eco-index-patch: eco-index-synth
	python3 eco/cone.py --reference $(INDEX_RESULTS)/1_2_yosys.v --frozen $(INDEX_BASE)/6_final.v --output $(INDEX_PATCH) --max-cells 100

# The ECO opens release 1.3's final database, with release 1.3's own
# extraction of it, which takes the platform's via resistances as sign-off's
# does, for the figures before the edits.
INDEX_KEY_INPUTS = eco/functional_eco.tcl eco/cone.py $(INDEX_PATCH) $(INDEX_BASE)/6_final.v $(INDEX_BASE)/5_5_read_error.spef
eco-index-layout: eco-index-patch
	@mkdir -p $(INDEX_STAMPS)
	@cat $(INDEX_KEY_INPUTS) | grep -v '^\*DATE' | sha256sum > $(INDEX_STAMPS)/layout.key.new
	@if cmp -s $(INDEX_STAMPS)/layout.key.new $(INDEX_STAMPS)/layout.key && [ -f $(INDEX_STAMPS)/layout.done ]; then \
	  echo "eco-index-layout: unchanged, kept"; rm $(INDEX_STAMPS)/layout.key.new; \
	else \
	  rm -f $(INDEX_STAMPS)/layout.done && mv $(INDEX_STAMPS)/layout.key.new $(INDEX_STAMPS)/layout.key && \
	  cp $(INDEX_BASE)/6_final.odb $(INDEX_RESULTS)/5_eco_start.odb && \
	  cp $(INDEX_BASE)/6_final.sdc $(INDEX_RESULTS)/5_eco_start.sdc && \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(PROJECT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=$(INDEX_STAGE) \
	    FLOW_VARIANT=$(INDEX_VARIANT) ECO_PATCH=$(INDEX_PATCH) ECO_SPEF=$(INDEX_BASE)/5_5_read_error.spef ECO_STAGE=$(INDEX_STAGE) ECO_PREFIX=index && \
	  $(MAKE) --no-print-directory eco-index-final && \
	  touch $(INDEX_STAMPS)/layout.done; \
	fi
	@test -f $(INDEX_STAMPS)/layout.done

eco-index-final:
	$(ORFS_LAYOUT) do-6_report do-gds FLOW_VARIANT=$(INDEX_VARIANT)
	cp $(INDEX_RESULTS)/6_1_fill.sdc $(INDEX_RESULTS)/6_final.sdc

# the own checks on release 1.4's layout; the floorplan is release 1.2's
INDEX_OWN_CHECKS = $(BUILD)/own_checks_index
eco-index-checks:
	@status=0; \
	FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(INDEX_RESULTS)/$(INDEX_STAGE).odb PLATFORM_SETUP=$(PLATFORM_SETUP) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_index.log 2>&1 || status=1; \
	grep -E '^(miss|FLOORPLAN|Error)' $(BUILD)/check_floorplan_index.log; \
	python3 eco/new_endpoints.py $(WORK_HOME)/logs/asap7/gumiho_ann/$(INDEX_VARIANT)/$(INDEX_STAGE).log || status=1; \
	$(MAKE) --no-print-directory -k scan_flush reset_sim reset_sim_final clock_tree clock_slew slvt_share correlation \
	  OWN_CHECKS=$(INDEX_OWN_CHECKS) RESULTS=$(INDEX_RESULTS) SCAN_FLUSH_DB=$(INDEX_RESULTS)/6_final.odb \
	  CLOCK_TREE_DB=$(INDEX_RESULTS)/6_final.odb CLOCK_TREE_SPEF=$(INDEX_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory -k utilization stage_margins OWN_CHECKS=$(INDEX_OWN_CHECKS) RESULTS=$(RESULTS) || status=1; \
	exit $$status

# hand-off views of release 1.4's layout, and its committed models
eco-index-handoff:
	$(MAKE) --no-print-directory -j3 handoff RESULTS=$(INDEX_RESULTS) HANDOFF_DIR=$(BUILD)/handoff_index \
	  CLOCK_TREE_LOGS=$(INDEX_OWN_CHECKS) HANDOFF_JOBS=3

eco-index-update-views:
	mkdir -p views/index
	cp $(BUILD)/handoff_index/gumiho_ann_slow.lib $(BUILD)/handoff_index/gumiho_ann_typical.lib \
	  $(BUILD)/handoff_index/gumiho_ann_fast.lib views/index/
