# ============================================================================
# backend.mk  Make rules for the back-end stages of zaurak_ics
# ============================================================================

# The Makefile includes this file, and a make run may also name it with -f
ifndef FLOW_BACKEND_MK
FLOW_BACKEND_MK := 1

PYTHON_EXE    ?= python3
FLOW_GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                 $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                 $(FLOW_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
FLOW_GDS_KIT  := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
                 $(FLOW_PDK_SRAM)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
FLOW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLOW_HANDOFF  := $(FLOW_DIR)/handoff

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_BACKEND := $(FLOW_COMMON) flow/backend_settings.tcl $(FLOW_SDC)

FLOW_INPUTS_cts          := $(FLOW_BACKEND) flow/cts.tcl
FLOW_INPUTS_global_route := $(FLOW_BACKEND) flow/global_route.tcl flow/route_repair.tcl
FLOW_INPUTS_detail_route := $(FLOW_BACKEND) flow/detail_route.tcl
FLOW_INPUTS_route_eco    := $(FLOW_BACKEND) flow/route_eco.tcl flow/route_extract.tcl
FLOW_INPUTS_finish       := $(FLOW_BACKEND) flow/finish.tcl
FLOW_INPUTS_gds          := flow/gds.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(FLOW_GDS_KIT)
FLOW_INPUTS_views        := $(FLOW_BACKEND) flow/views.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: cts global_route detail_route route_eco finish gds views flow

cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_2_place.odb $(FLOW_DIR)/stamps/cts.md5
	$(call flow_openroad,cts,4_cts)

# Routing and repair run in two sessions, repair on the saved routes
global_route: $(FLOW_DIR)/5_1_global_route.odb
$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/stamps/global_route.md5
	$(call flow_openroad,global_route,5_1_global_route)
	$(call flow_openroad,route_repair,5_1_route_repair)

detail_route: $(FLOW_DIR)/5_2_route.odb
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/stamps/detail_route.md5
	$(call flow_openroad,detail_route,5_2_detail_route)

# Timing and slew ECO on the route's extracted parasitics, in two rounds,
# the second on the first's extraction. Extraction runs in a session of its
# own, since the router cannot read back the wires that extraction has
# reordered (runs/r10).
route_eco: $(FLOW_DIR)/5_3_route_eco.odb
$(FLOW_DIR)/5_3_route_eco.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/stamps/route_eco.md5
	@mkdir -p $(FLOW_DIR)/logs
	ROUTE_EXTRACT_DB=5_2_route $(FLOW_OPENROAD) flow/route_extract.tcl > $(FLOW_DIR)/logs/5_3_route_extract.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_3_route_extract.log; exit 1; }
	ROUTE_ECO_TO=5_3_route_eco_1 $(FLOW_OPENROAD) flow/route_eco.tcl > $(FLOW_DIR)/logs/5_3_route_eco_1.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_3_route_eco_1.log; exit 1; }
	ROUTE_ECO_FROM=5_3_route_eco_1 $(FLOW_OPENROAD) flow/route_eco.tcl > $(FLOW_DIR)/logs/5_3_route_eco.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_3_route_eco.log; exit 1; }

# The final database, its DEF, netlist and constraints come from one stage
finish: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_route_eco.odb $(FLOW_DIR)/stamps/finish.md5
	$(call flow_openroad,finish,6_final)

gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/stamps/gds.md5
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/6_final.def --top zaurak_ics --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  $(addprefix --lef ,$(FLOW_GDS_LEFS)) $(addprefix --gds ,$(FLOW_GDS_KIT)) --out $@ \
	  > $(FLOW_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
views: $(foreach corner,$(FLOW_CORNERS),$(FLOW_HANDOFF)/zaurak_ics_$(corner).lib) \
       $(FLOW_HANDOFF)/zaurak_ics.gds $(FLOW_HANDOFF)/zaurak_ics.v $(FLOW_HANDOFF)/zaurak_ics.sdc

# One session a corner; the typical one also writes the LEF abstract
$(FLOW_HANDOFF)/zaurak_ics_%.lib: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/stamps/views.md5
	@mkdir -p $(FLOW_DIR)/logs
	VIEW_CORNER=$* $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/7_views_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_views_$*.log; exit 1; }

$(FLOW_HANDOFF)/zaurak_ics.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_HANDOFF)/zaurak_ics.v: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@

$(FLOW_HANDOFF)/zaurak_ics.sdc: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.sdc $@

# ----------------------------------------------------------------------------
# Everything to the layout
# ----------------------------------------------------------------------------
flow: gds

endif
