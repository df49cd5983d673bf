# Hand-off views of both levels of a revision, one folder a level, included by the Makefile

.PHONY: views views-a0 views-b0 views-engine

HANDOFF_REVISION := $(if $(filter B0,$(RLX_REVISION)),B0,A0)
HANDOFF_DIR := build/handoff/$(HANDOFF_REVISION)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Timing views of the routed engine, one corner a session, as the tile's
ENGINE_VIEWS := $(ENGINE_DIR)/views
ENGINE_VIEW_FILES := $(foreach view,slow typ fast,$(ENGINE_VIEWS)/rlx_engine_$(view).lib)

$(ENGINE_DIR)/views.sha: FORCE
	$(call stamp,$(PNR_COMMON) flow/abstract.tcl flow/rlx_engine/settings.tcl constraints/rlx_engine.sdc)

$(ENGINE_VIEWS)/rlx_engine_%.lib: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.spef $(ENGINE_DIR)/views.sha
	$(ENGINE_ENV) $(LATE_ENV_rlx_engine) RLX_ABSTRACT_FROM=final RLX_CORNER=$(CORNER_$*) $(OPENROAD_RUN) flow/abstract.tcl > $(ENGINE_DIR)/logs/pnr_8_views_$*.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/pnr_8_views_$*.log; exit 1; }

views-engine: $(ENGINE_VIEW_FILES)

# Deliverables of one level: $(1) is the level, $(2) its build folder,
# $(3) the environment of its flow scripts, $(4) its Liberty views
define handoff_level
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$(1),.gds .lef .v \
	$(foreach view,slow typ fast,_$(view).lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

$$($(1)_HANDOFF)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# final.v is written without fill and tap cells
$$($(1)_HANDOFF)/$(1).v: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$$($(1)_HANDOFF)/$(1)_%.lib: $(4)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules (rcx_patterns.rules), with no
# corner models, so every corner's SPEF is the final stage's extraction.
# It is copied, not extracted again, so that it stays the one the
# Liberty views were timed on.
$$($(1)_HANDOFF)/$(1)_%.spef: $(2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# LEF and SDC sessions
$(HANDOFF_DIR)/$(1).sha: FORCE
	$$(call stamp,$$(PNR_COMMON) flow/handoff.tcl flow/corners.tcl flow/$(1)/settings.tcl constraints/$(1).sdc)

$$($(1)_HANDOFF)/$(1).lef: $(2)/final.odb $(HANDOFF_DIR)/$(1).sha
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(3) RLX_HANDOFF=$$(@D) RLX_HANDOFF_VIEW=lef $$(OPENROAD_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_lef.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)_lef.log; exit 1; }

# Each mode is read as sign-off reads it, with the built tree, so that
# the written port delays keep their reference registers
$$($(1)_HANDOFF)/$(1)_%.sdc: $(2)/final.odb $(2)/final.spef $(HANDOFF_DIR)/$(1).sha
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(3) SIGNOFF_MODE=$$* RLX_HANDOFF=$$(@D) RLX_HANDOFF_VIEW=$$* $$(OPENROAD_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)_sdc_$$*.log; exit 1; }
endef

$(eval $(call handoff_level,rlx_tile,$(TILE_DIR),$(TILE_ENV),$(TILE_VIEWS)))
$(eval $(call handoff_level,rlx_engine,$(ENGINE_DIR),$(ENGINE_ENV) $(LATE_ENV_rlx_engine),$(ENGINE_VIEWS)))

# B0's views come from a second make with B0's folders, as its stages do
ifeq ($(RLX_REVISION),B0)
views-b0: $(rlx_tile_HANDOFF_FILES) $(rlx_engine_HANDOFF_FILES)
else
views-a0: $(rlx_tile_HANDOFF_FILES) $(rlx_engine_HANDOFF_FILES)

views-b0:
	+$(B0_MAKE) $@

views: views-a0 views-b0
endif
