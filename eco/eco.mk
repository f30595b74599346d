# Release 1.3: the query's read error in its result entries, as a functional
# ECO on release 1.2's routed database. The RTL, model, bench and cases of
# release 1.2 stay as committed; the patches below are applied to a copy.
ECO_TREE := $(BUILD)/eco/tree
ECO_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch bench.patch cases.patch))
ECO_COPIED := rtl tb tests model

# The copy is written beside the old one and takes its place only where a
# file's content differs, so that unchanged files keep their dates.
.PHONY: eco-tree
eco-tree:
	@rm -rf $(ECO_TREE).new
	@mkdir -p $(ECO_TREE).new
	@cp -r $(ECO_COPIED) $(ECO_TREE).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_TREE).new -p1 --no-backup-if-mismatch < $$patch || { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_TREE)
	@rsync -rc --delete $(ECO_TREE).new/ $(ECO_TREE)/
	@rm -rf $(ECO_TREE).new
	@echo "eco-tree: $(ECO_TREE) with $(notdir $(ECO_PATCHES))"
