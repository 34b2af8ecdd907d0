# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_FROM ?= $(BUILD)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=.$(mode).%.sdc)))
handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/work/$(mode).%.slack.tsv))

HANDOFF_FILES := $(call handoff_files,twa_tile) $(call handoff_files,twa_top)
HANDOFF_TILE_VIEWS := $(HANDOFF)/twa_tile/twa_tile.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/twa_tile/twa_tile_%.lib)

.PHONY: handoff
handoff: $(HANDOFF)/manifest.tsv

# Run one session of a level: $(call handoff_session,LEVEL,SCRIPT,LOG)
# The top is timed with the tile's own hand-off views. HANDOFF_FROM names
# another build to read the routed levels from. Its files are then taken as
# they are, which keeps make from rebuilding stages in a build that is shared.
handoff_session = LEVEL=$(1) BUILD_DIR=$(HANDOFF_FROM)/$(1) HANDOFF_DIR=$(HANDOFF)/$(1) BLOCK_VIEWS=$(HANDOFF)/twa_tile \
  $(call layout,$(FLOW_DIR)/stages/$(2).tcl) > $(HANDOFF)/$(1)/work/$(3).log 2>&1 \
  || (tail -20 $(HANDOFF)/$(1)/work/$(3).log; exit 1)

define handoff_level
HANDOFF_DEPS_$(1) := $(HANDOFF_FROM)/$(1)/final.odb $(COMMON) $(FLOW_DIR)/$(1)/setup.tcl \
  $(if $(filter twa_top,$(1)),$(HANDOFF_TILE_VIEWS))

# Copy the layout and netlist as the flow wrote them
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
	printf '%s\t%s\t%s\t%s\n' $$@ $(1) all "cp $$<" > $(HANDOFF)/$(1)/record_gds.tsv

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
	printf '%s\t%s\t%s\t%s\n' $$@ $(1) all "cp $$<" > $(HANDOFF)/$(1)/record_netlist.tsv

# Write Liberty one corner a session, and the parasitics and abstract in the slow one
# The constraints lose set_driving_cell, as those of the tile's own views do.
$(HANDOFF)/$(1)/work/views.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v '^\s*set_driving_cell' $$< > $$@

$(HANDOFF)/$(1)/$(1)_SS.lib $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).spef &: $$(HANDOFF_DEPS_$(1)) \
  $(HANDOFF)/$(1)/work/views.sdc $(FLOW_DIR)/stages/handoff_views.tcl
	CORNER=SS SDC=$(HANDOFF)/$(1)/work/views.sdc $$(call handoff_session,$(1),handoff_views,views_SS)
	@grep '^handoff:' $(HANDOFF)/$(1)/work/views_SS.log

$(foreach corner,TT FF,$(HANDOFF)/$(1)/$(1)_$(corner).lib): $(HANDOFF)/$(1)/$(1)_%.lib: $$(HANDOFF_DEPS_$(1)) \
  $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/work/views.sdc $(FLOW_DIR)/stages/handoff_views.tcl
	CORNER=$$* SDC=$(HANDOFF)/$(1)/work/views.sdc $$(call handoff_session,$(1),handoff_views,views_$$*)
	@grep '^handoff:' $(HANDOFF)/$(1)/work/views_$$*.log
endef

# Write the constraints of each mode and corner, and read them back in a fresh session
define handoff_mode
$(HANDOFF)/$(1)/$(1).$(2).%.sdc $(HANDOFF)/$(1)/work/$(2).%.written.tsv: $$(HANDOFF_DEPS_$(1)) \
  $(HANDOFF)/$(1)/$(1).spef constraints/$(1).$(2).sdc $(FLOW_DIR)/stages/handoff_sdc.tcl
	CORNER=$$* MODE=$(2) SDC=constraints/$(1).$(2).sdc $$(call handoff_session,$(1),handoff_sdc,sdc_$(2)_$$*)
	@grep '^handoff:' $(HANDOFF)/$(1)/work/sdc_$(2)_$$*.log

$(HANDOFF)/$(1)/work/$(2).%.slack.tsv: $(HANDOFF)/$(1)/$(1).$(2).%.sdc $(HANDOFF)/$(1)/work/$(2).%.written.tsv \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $$(HANDOFF_DEPS_$(1)) $(FLOW_DIR)/stages/handoff_check.tcl
	CORNER=$$* MODE=$(2) $$(call handoff_session,$(1),handoff_check,check_$(2)_$$*)
	@grep '^handoff:' $(HANDOFF)/$(1)/work/check_$(2)_$$*.log
endef

$(foreach level,twa_tile twa_top,$(eval $(call handoff_level,$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# List every view with its command and checksum, and fail on a missing or empty one
$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) $(call handoff_checks,twa_tile) $(call handoff_checks,twa_top)
	@status=0; for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; status=1; }; done; exit $$status
	@mkdir -p $(HANDOFF)/work
	@cat $(HANDOFF)/*/record_*.tsv > $(HANDOFF)/work/records.tsv
	@printf 'file\tlevel\tcorner\tcommand\tsha256\n' > $@.part
	@for file in $(HANDOFF_FILES); do \
	  record=$$(awk -F'\t' -v file=$$file '$$1 == file' $(HANDOFF)/work/records.tsv | head -1); \
	  test -n "$$record" || { echo "handoff: no command recorded for $$file"; exit 1; }; \
	  printf '%s\t%s\n' "$${record#$(HANDOFF)/}" "$$(sha256sum $$file | cut -d' ' -f1)" >> $@.part; done
	@mv $@.part $@
	@cat $(HANDOFF)/*/work/*.slack.tsv > $(HANDOFF)/slack.tsv
	@echo "handoff: $$(($$(wc -l < $@) - 1)) views in $@"
