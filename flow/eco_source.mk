# RELEASE 1.1 SOURCES
# The frozen 1.0 design stays as it is in rtl/, tb/ and tests/. The ECO's RTL
# change and the bench change that tests it are kept as patches in eco/ and
# applied to a copy of those folders in the build, which also gets a design
# file naming the copied RTL and bench. A patch that no longer applies
# exactly stops the build.
ECO_RTL_PATCH = $(CURDIR)/eco/rtl_1_1.patch
ECO_BENCH_PATCH = $(CURDIR)/eco/bench_1_1.patch
ECO_SOURCE_DIR = build/eco/source
ECO_SOURCE = $(CURDIR)/$(ECO_SOURCE_DIR)
ECO_SOURCE_READY = $(ECO_SOURCE)/applied
ECO_SOURCE_TREES = rtl tb tests
ECO_DESIGN = $(SCRIPTS_DIR)/eco_design.py

.PHONY: eco-source
eco-source: $(ECO_SOURCE_READY)

$(CURDIR)/build/eco/source.sha: FORCE
	$(call content_stamp,$(sort $(shell find $(addprefix $(CURDIR)/,$(ECO_SOURCE_TREES)) -type f)) \
	  $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(CURDIR)/design.json $(ECO_DESIGN),)

$(ECO_SOURCE_READY): $(CURDIR)/build/eco/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(addprefix $(CURDIR)/,$(ECO_SOURCE_TREES)) $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 -s -F0 --no-backup-if-mismatch < $(ECO_RTL_PATCH) \
	  || { echo "eco: $(ECO_RTL_PATCH) does not apply to rtl/"; exit 1; }
	cd $(ECO_SOURCE) && patch -p1 -s -F0 --no-backup-if-mismatch < $(ECO_BENCH_PATCH) \
	  || { echo "eco: $(ECO_BENCH_PATCH) does not apply to tb/ and tests/"; exit 1; }
	$(PYTHON) $(ECO_DESIGN) $(CURDIR)/design.json $(ECO_SOURCE_DIR) $(ECO_SOURCE)/design.json
	touch $@

# A patch that does not fit the frozen design must stop the build. A copy of
# each patch with its first context line changed is applied to a copy of the
# frozen folders and must be refused, while the true patch applies.
ECO_BAD_DIR = $(CURDIR)/build/eco/patch_bad
.PHONY: eco-patch-bad
eco-patch-bad:
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	cp -r $(addprefix $(CURDIR)/,$(ECO_SOURCE_TREES)) $(ECO_BAD_DIR)/
	@for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); do \
	  name=$$(basename $$patch .patch); \
	  awk '!done && /^ / { print " spoilt" substr($$0, 2); done = 1; next } { print }' $$patch \
	    > $(ECO_BAD_DIR)/$$name.bad; \
	  ! cmp -s $$patch $(ECO_BAD_DIR)/$$name.bad || { echo "eco-patch-bad: $$name was not spoilt"; exit 1; }; \
	  if (cd $(ECO_BAD_DIR) && patch -p1 -s -F0 --dry-run < $$name.bad) > $(ECO_BAD_DIR)/$$name.log 2>&1; then \
	    echo "eco-patch-bad: the spoilt $$name applied"; exit 1; \
	  else echo "eco-patch-bad: the spoilt $$name was refused: $$(head -1 $(ECO_BAD_DIR)/$$name.log)"; fi; \
	  (cd $(ECO_BAD_DIR) && patch -p1 -s -F0 --dry-run < $$patch) > /dev/null \
	    || { echo "eco-patch-bad: the true $$name does not apply either"; exit 1; }; \
	done
