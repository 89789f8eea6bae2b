# ============================================================================
# flow.mk  Make rules for the flow stages of zaurak_ics
# ============================================================================

FLOW_DIR      ?= build/flow
FLOW_RTL      ?= $(sort $(wildcard rtl/*.sv))
FLOW_OPENROAD ?= openroad -no_init -no_splash -exit
FLOW_YOSYS    ?= yosys -q
FLOW_PDK_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export FLOW_DIR FLOW_RTL

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_COMMON := flow/settings.tcl flow/open.tcl
FLOW_SDC    := constraints/func.sdc constraints/boundary.sdc constraints/crossings.sdc constraints/resets.sdc

FLOW_INPUTS_setup        := flow/settings.tcl flow/setup.tcl \
                            $(FLOW_PDK_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                            $(FLOW_PDK_SRAM)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
FLOW_INPUTS_synth        := flow/settings.tcl flow/synth.tcl flow/abc_delay.script $(FLOW_RTL)
FLOW_INPUTS_floorplan    := $(FLOW_COMMON) flow/floorplan.tcl
FLOW_INPUTS_scan         := $(FLOW_COMMON) flow/scan.tcl
FLOW_INPUTS_pdn          := $(FLOW_COMMON) flow/pdn.tcl
FLOW_INPUTS_global_place := $(FLOW_COMMON) $(FLOW_SDC) flow/global_place.tcl flow/stitch.tcl
FLOW_INPUTS_place        := $(FLOW_COMMON) $(FLOW_SDC) flow/place.tcl

# A plain global placement for CI is stamped apart, so that the placement
# stage never starts from it
FLOW_MODE_global_place = $(if $(FLOW_PLACE_PLAIN),plain)

# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on a change of content and not on a touch
$(FLOW_DIR)/stamps/%.md5: flow-force
	@mkdir -p $(@D)
	@md5sum $(FLOW_INPUTS_$*) > $@.new
	@$(if $(FLOW_MODE_$*),echo "$(FLOW_MODE_$*)" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one openroad stage with its log; $(1) script, $(2) log name
define flow_openroad
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: flow-force setup synth floorplan scan pdn global_place place check-floorplan congestion flow-image routed-image early flow-ci

setup: $(FLOW_DIR)/0_setup.done
$(FLOW_DIR)/0_setup.done: $(FLOW_DIR)/stamps/setup.md5
	@mkdir -p $(FLOW_DIR)/logs
	tclsh flow/setup.tcl > $(FLOW_DIR)/logs/0_setup.log 2>&1 || { cat $(FLOW_DIR)/logs/0_setup.log; exit 1; }
	touch $@

synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/0_setup.done $(FLOW_DIR)/stamps/synth.md5
	$(if $(FLOW_RTL),,$(error no RTL found in rtl/))
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_YOSYS) -l $(FLOW_DIR)/logs/1_synth.log -c flow/synth.tcl > /dev/null || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }

floorplan: $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/stamps/floorplan.md5
	$(call flow_openroad,floorplan,2_1_floorplan)

scan: $(FLOW_DIR)/2_2_scan.odb
$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/stamps/scan.md5
	$(call flow_openroad,scan,2_2_scan)

pdn: $(FLOW_DIR)/2_3_pdn.odb
$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_2_scan.odb $(FLOW_DIR)/stamps/pdn.md5
	$(call flow_openroad,pdn,2_3_pdn)

global_place: $(FLOW_DIR)/3_1_global_place.odb
$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_3_pdn.odb $(FLOW_DIR)/stamps/global_place.md5
	$(call flow_openroad,global_place,3_1_global_place)

place: $(FLOW_DIR)/3_2_place.odb
$(FLOW_DIR)/3_2_place.odb: $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/stamps/place.md5
	$(call flow_openroad,place,3_2_place)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

FLOW_CHECK_DB    ?= $(FLOW_DIR)/3_2_place.odb
FLOW_CHECK_STAGE ?= legal

check-floorplan: $(FLOW_CHECK_DB)
	FLOOR_DB=$< FLOOR_STAGE=$(FLOW_CHECK_STAGE) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

early: $(FLOW_CHECK_DB)
	signoff run signoff/zaurak_ics.toml --early $< --out build/signoff_early

congestion: $(FLOW_DIR)/3_2_place.odb
	$(FLOW_OPENROAD) flow/congestion.tcl > $(FLOW_DIR)/logs/3_3_congestion.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/3_3_congestion.log; exit 1; }
	grep -A12 'Final congestion report' $(FLOW_DIR)/logs/3_3_congestion.log

# The picture is cut to 96 colours to stay small enough to commit
flow-image: $(FLOW_DIR)/3_2_place.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/3_3_image.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/3_3_image.log; exit 1; }
	convert $(FLOW_DIR)/reports/placed.png -colors 96 PNG8:runs/placed.png

routed-image: $(FLOW_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/routed_image.tcl > $(FLOW_DIR)/logs/6_image.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_image.log; exit 1; }
	convert $(FLOW_DIR)/reports/routed.png -colors 96 PNG8:runs/routed.png

# CI: the flow through global placement, whose stages stop on an
# unconstrained endpoint, a constraint that names nothing, an illegal store
# or an open supply, then the floorplan targets and the early sign-off on
# that database. Global placement runs without timing here, and its slack
# is not judged. Legalization and repair are left to the full flow.
flow-ci:
	$(MAKE) global_place FLOW_PLACE_PLAIN=1
	$(MAKE) check-floorplan early FLOW_PLACE_PLAIN=1 FLOW_CHECK_DB=$(FLOW_DIR)/3_1_global_place.odb FLOW_CHECK_STAGE=global
