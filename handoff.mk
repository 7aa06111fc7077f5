# Hand-off to chip integration

# This file is read ahead of the Makefile's own settings, so every name here is expanded late
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_STA = sta
HANDOFF_CHECK_JOBS = 2
PIN_TABLE = doc/pin_table.inc

# Layout folders and sign-off runs of each level in each revision. The late change touches the
# slice alone, so the revision takes the base far-echo partition. Its top is picked up once
# its folder holds a layout.
handoff_layout_base = $(BUILD)/$(1)
handoff_layout_eco = $(if $(filter far_echo,$(1)),$(BUILD)/$(1),$(BUILD)/$(1)_eco)
handoff_signoff_base = $(1)
handoff_signoff_eco = $(if $(filter far_echo,$(1)),$(1),$(1)-eco)
handoff_eco_top = $(wildcard $(call handoff_layout_eco,$(TOP_LEVEL))/final.odb)
handoff_levels_base = $(ALL_LEVELS)
handoff_levels_eco = $(PARTITIONS) $(if $(handoff_eco_top),$(TOP_LEVEL))
handoff_slice_views_base = $(BUILD)/pair_slice/views
handoff_slice_views_eco = $(call handoff_layout_eco,pair_slice)/views

# Constraints of a level in a mode, as sign-off reads them: level, mode
mode_constraints = constraints/$(1).$(2).sdc constraints/$(1).sdc /opt/signoff/sdc.tcl

# Router session that writes one view of a top layout: stage, layout folder, slice views folder,
# script, inputs, output, settings
define top_view_stage
@mkdir -p $(2)/logs
@python3 scripts/run_stage.py --name $(notdir $(2))/$(1) --stamp $(2)/$(1).stamp --log $(2)/logs/$(1).log \
  $(foreach file,$(call shared_scripts,$(TOP_LEVEL)) $(4) $(2)/final.odb $(5),--input $(file)) --output $(6) \
  --setting THREADS=$(THREADS) --setting PNR=$(PNR_VERSION) $(foreach item,VIEW_SOURCE=final $(7),--setting $(item)) \
  -- env LEVEL=$(TOP_LEVEL) BUILD_DIR=$(2) VIEW_SOURCE=final VIEWS_DIR_pair_slice=$(CURDIR)/$(3) $(7) \
  $(PNR) $(4)

endef

# Partition views that a session of the top reads: slice views folder, corner
top_view_inputs = $(1)/pair_slice.lef $(1)/pair_slice_$(2).lib \
  $(BUILD)/far_echo/views/far_echo.lef $(BUILD)/far_echo/views/far_echo_$(2).lib

# Abstract of a top layout, after the DEF of the database that it reads: layout folder, slice
# views folder
define top_abstract
$(call top_view_stage,layout_def,$(1),$(2),flow/common/layout_def.tcl,$(call top_view_inputs,$(2),typical),$(1)/views/layout.def,CORNER=typical)
$(call top_view_stage,abstract,$(1),$(2),flow/echo_canceller/abstract.tcl,$(call top_view_inputs,$(2),typical),$(1)/views/$(TOP_LEVEL).lef,CORNER=typical)
endef

# Constraints of a top's timing views in one mode, without driving cells: layout folder, mode
define top_view_constraints
@printf '%s\n' '# Timing view constraints, $(2) mode' 'set no_driving_cell 1' \
  'source $(CURDIR)/constraints/$(TOP_LEVEL).$(2).sdc' > $(1)/views.$(2).sdc

endef

# Every view of a top layout. Its Liberty views leave out the exceptions that name -through or
# -to, so each mode has its own, one session a mode and corner.
define top_views
$(call top_abstract,$(1),$(2))
$(foreach mode,$(HANDOFF_MODES),$(call top_view_constraints,$(1),$(mode))$(foreach corner,$(HANDOFF_CORNERS),\
  $(call top_view_stage,timing_view_$(mode)_$(corner),$(1),$(2),flow/echo_canceller/timing_view.tcl,\
  $(1)/final.spef $(1)/views.$(mode).sdc $(call mode_constraints,$(TOP_LEVEL),$(mode)) $(call top_view_inputs,$(2),$(corner)),\
  $(1)/views/$(TOP_LEVEL)_$(mode)_$(corner).lib,CORNER=$(corner) VIEW_MODE=$(mode) VIEW_SDC=$(1)/views.$(mode).sdc)))
endef

# Router session that writes a level's constraints of one mode as plain SDC, on the parasitics
# that sign-off extracted or, before it has, on the layout's own: level, layout folder, slice
# views folder, sign-off run, mode
handoff_spef = $(firstword $(sort $(wildcard $(BUILD)/signoff/$(2)/parasitics/*.spef)) $(1)/final.spef)
define plain_sdc_stage
@mkdir -p $(2)/logs
@python3 scripts/run_stage.py --name $(notdir $(2))/sdc_$(5) --stamp $(2)/sdc_$(5).stamp --log $(2)/logs/sdc_$(5).log \
  $(foreach file,$(call shared_scripts,$(1)) flow/common/handoff_sdc.tcl $(2)/final.odb $(call handoff_spef,$(2),$(4)) \
    $(call mode_constraints,$(1),$(5)) $(if $(filter $(TOP_LEVEL),$(1)),$(foreach corner,slow fast,$(call top_view_inputs,$(3),$(corner)))),\
    --input $(file)) \
  --output $(2)/views/$(1).$(5).sdc --setting THREADS=$(THREADS) --setting PNR=$(PNR_VERSION) \
  -- env LEVEL=$(1) BUILD_DIR=$(2) VIEWS_DIR_pair_slice=$(CURDIR)/$(3) MODE_SDC=constraints/$(1).$(5).sdc \
  HANDOFF_SPEF=$(call handoff_spef,$(2),$(4)) HANDOFF_SDC=$(2)/views/$(1).$(5).sdc $(PNR) flow/common/handoff_sdc.tcl

endef

# Plain constraints of every level of a revision in every mode: revision
handoff_constraints = $(foreach level,$(handoff_levels_$(1)),$(foreach mode,$(HANDOFF_MODES),\
  $(call plain_sdc_stage,$(level),$(call handoff_layout_$(1),$(level)),$(handoff_slice_views_$(1)),$(call handoff_signoff_$(1),$(level)),$(mode))))

# Files of one level's hand-off, as copy=source: level, revision
handoff_source = $(call handoff_layout_$(2),$(1))
handoff_view_names = $(if $(filter $(TOP_LEVEL),$(1)),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(1)_$(mode)_%)),\
  $(HANDOFF_CORNERS:%=$(1)_%))
handoff_files = $(1).gds=$(handoff_source)/final.gds $(1).v=$(handoff_source)/final.v \
  $(1).lef=$(handoff_source)/views/$(1).lef \
  $(foreach view,$(call handoff_view_names,$(1)),$(view).lib=$(handoff_source)/views/$(view).lib) \
  $(foreach spef,$(wildcard $(BUILD)/signoff/$(call handoff_signoff_$(2),$(1))/parasitics/*.spef),$(1)_$(notdir $(spef))=$(spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc=$(handoff_source)/views/$(1).$(mode).sdc)

# Copy one revision's files, read each constraints file alone, then write the manifest, which
# checks the files against sign-off and records a failed reading check
define handoff_revision
@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/checks/$(1)
@$(foreach level,$(handoff_levels_$(1)),mkdir -p $(HANDOFF_DIR)/$(1)/$(level) && \
  $(foreach item,$(call handoff_files,$(level),$(1)),cp $(word 2,$(subst =, ,$(item))) $(HANDOFF_DIR)/$(1)/$(level)/$(word 1,$(subst =, ,$(item))) && ) \
  echo "handoff: $(1)/$(level) copied from $(call handoff_layout_$(1),$(level))" && ) true
@python3 scripts/check_handoff_sdc.py --folder $(HANDOFF_DIR)/$(1) $(addprefix --level ,$(handoff_levels_$(1))) \
  --top $(TOP_LEVEL) $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
  --platform $(PLATFORM_DIR) --sta $(HANDOFF_STA) --jobs $(HANDOFF_CHECK_JOBS) --out $(HANDOFF_DIR)/checks/$(1) \
  || echo "handoff: the $(1) constraints failed their reading check"
python3 scripts/handoff_manifest.py --revision $(1) --folder $(HANDOFF_DIR)/$(1) \
  --constraints-check $(HANDOFF_DIR)/checks/$(1)/report.json \
  $(foreach level,$(handoff_levels_$(1)),--level $(level) $(call handoff_layout_$(1),$(level)) \
    $(BUILD)/signoff/$(call handoff_signoff_$(1),$(level))/report.json \
    $(foreach item,$(call handoff_files,$(level),$(1)),--file $(level)/$(item))) \
  $(foreach level,$(filter $(TOP_LEVEL),$(handoff_levels_$(1))),--layout-def $(level)=$(call handoff_layout_$(1),$(level))/views/layout.def) \
  $(if $(filter eco,$(1)),--reader $(BUILD)/signoff/$(TOP_LEVEL)/report.json \
    --note "far_echo=the base revision's partition unchanged by the late change") \
  $(if $(filter $(TOP_LEVEL),$(handoff_levels_$(1))),,--missing "$(TOP_LEVEL)=no layout in $(call handoff_layout_$(1),$(TOP_LEVEL)) yet")
endef

.PHONY: handoff handoff-base handoff-eco handoff-inputs-eco views-echo_canceller views-echo_canceller_eco pin-table \
  constraints-base constraints-eco handoff-check-negative

# Both revisions, each checked whole before a failure is reported, and the reading check seen
# to fail once
handoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-base || status=1; \
	$(MAKE) --no-print-directory handoff-eco || status=1; \
	$(MAKE) --no-print-directory handoff-check-negative || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff: both revisions in $(HANDOFF_DIR)"; \
	else echo "handoff: a revision or the check's negative test failed, see the manifests and $(HANDOFF_DIR)/checks"; fi; \
	exit $$status

handoff-base: views-echo_canceller constraints-base
	$(call handoff_revision,base)

handoff-eco: views-echo_canceller_eco constraints-eco
	$(call handoff_revision,eco)

# Plain constraints of each revision's levels, once their layouts are there
constraints-base: views-echo_canceller
	$(call handoff_constraints,base)

constraints-eco: views-echo_canceller_eco
	$(call handoff_constraints,eco)

# The reading check must fail on a copy of the base top's functional constraints that lacks one
# input delay
handoff-check-negative:
	@test -f $(HANDOFF_DIR)/base/$(TOP_LEVEL)/$(TOP_LEVEL).func.sdc || { echo "handoff: no base hand-off, run make handoff-base first"; exit 1; }
	@python3 scripts/check_handoff_sdc.py --negative --folder $(HANDOFF_DIR)/base --level $(TOP_LEVEL) \
	  $(addprefix --level ,$(PARTITIONS)) --top $(TOP_LEVEL) --mode func --corner slow --platform $(PLATFORM_DIR) \
	  --sta $(HANDOFF_STA) --out $(HANDOFF_DIR)/checks/negative

# Views of the base top, and of the revision's top once it is laid out
views-echo_canceller:
	@test -f $(BUILD)/$(TOP_LEVEL)/final.odb || { echo "handoff: no $(BUILD)/$(TOP_LEVEL)/final.odb, run make gds-$(TOP_LEVEL) first"; exit 1; }
	$(call top_views,$(BUILD)/$(TOP_LEVEL),$(BUILD)/pair_slice/views)

views-echo_canceller_eco: handoff-inputs-eco
	$(if $(handoff_eco_top),$(call top_views,$(call handoff_layout_eco,$(TOP_LEVEL)),$(call handoff_layout_eco,pair_slice)/views),\
	  @echo "handoff: no layout in $(call handoff_layout_eco,$(TOP_LEVEL)) so the late-change revision's top is skipped")

# The revision's slice views are written by make eco-views, never here
handoff-inputs-eco:
	@for file in $(call handoff_layout_eco,pair_slice)/final.gds \
	  $(addprefix $(call handoff_layout_eco,pair_slice)/views/pair_slice,.lef $(HANDOFF_CORNERS:%=_%.lib)); do \
	  test -f $$file || { echo "handoff: no $$file, run make eco and make eco-views first"; exit 1; }; \
	done

# Pin table of the documents, from the LEF of the top as it is built now
pin-table:
	@test -f $(BUILD)/$(TOP_LEVEL)/final.odb || { echo "pin-table: no $(BUILD)/$(TOP_LEVEL)/final.odb, run make gds-$(TOP_LEVEL) first"; exit 1; }
	$(call top_abstract,$(BUILD)/$(TOP_LEVEL),$(BUILD)/pair_slice/views)
	python3 scripts/pin_table.py --lef $(BUILD)/$(TOP_LEVEL)/views/$(TOP_LEVEL).lef --output $(PIN_TABLE)
