# ============================================================================
# eco_flow.mk  Physical ECO of the clamped revision on the routed base
# ============================================================================

ECO_DIR              ?= build/eco
ECO_SRC              ?= $(ECO_DIR)/src
ECO_FLOW             ?= $(ECO_DIR)/flow
ECO_BASE             ?= build/flow
ECO_BASE_DB          ?= $(ECO_BASE)/6_final.odb
ECO_THREADS          ?= 4
ECO_SIGNOFF_OUT      ?= $(ECO_DIR)/signoff_layout
ECO_LIBERTY          := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_OPENROAD         := FLOW_DIR=$(ECO_FLOW) ECO_THREADS=$(ECO_THREADS) $(FLOW_OPENROAD)
ECO_SIGNOFF          := signoff/zaurak_ics.toml -D revision=clamp -D eco_flow=$(ECO_FLOW) -D eco_base=$(ECO_BASE)

# The flow's own finishing, stream and view rules run on the ECO's folder,
# with its repaired route taken as made
ECO_FINISH_MAKE      := $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) -o $(ECO_FLOW)/5_3_route_eco.odb

# The ECO's recipes call the flow's own rules with FLOW_DIR set to the ECO
# folder; the rules below stand aside in those calls, where the same files
# are the flow's targets
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW)))

.PHONY: eco-synth eco-patch eco-place eco-route eco-repair-report eco-finish eco-views eco-image eco-check-frozen \
        eco-scan-shift eco-signoff-layout eco eco-checks

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the base's recipe
# ----------------------------------------------------------------------------
ECO_INPUTS_synth   := flow/settings.tcl flow/synth.tcl flow/abc_delay.script
ECO_INPUTS_netlist := flow/eco_netlist.tcl
ECO_INPUTS_patch   := flow/eco_patch.py flow/settings.tcl
ECO_INPUTS_place   := flow/eco_place.tcl $(FLOW_BACKEND)
ECO_INPUTS_route   := flow/eco_route.tcl $(FLOW_BACKEND)

eco-synth: $(ECO_FLOW)/1_synth.v
$(ECO_FLOW)/1_synth.v: $(ECO_SRC)/patched.done $(ECO_STAMPS)/synth.md5
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) FLOW_RTL="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Patch: the new netlist's cones against the base's database
# ----------------------------------------------------------------------------
# The base's database is never a prerequisite, since the flow's own rules
# would then remake the base. A stamp of its size and time stands in.
$(ECO_FLOW)/stamps/eco_base.id: eco-force
	@mkdir -p $(@D)
	@test -f $(ECO_BASE_DB) || { echo "eco: no base database $(ECO_BASE_DB)"; exit 1; }
	@ls -l --time-style=+%s $(ECO_BASE_DB) | awk '{print $$5, $$6, $$7}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The dump reads the views that the synthesis folder holds
$(ECO_FLOW)/eco_base.net: $(ECO_FLOW)/stamps/eco_base.id $(ECO_FLOW)/1_synth.v $(ECO_STAMPS)/netlist.md5
	@mkdir -p $(ECO_FLOW)/logs
	ECO_DUMP_DB=$(ECO_BASE_DB) ECO_DUMP_OUT=$@ $(ECO_OPENROAD) flow/eco_netlist.tcl \
	  > $(ECO_FLOW)/logs/eco_base_netlist.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco_base_netlist.log; exit 1; }

$(ECO_FLOW)/eco_new.net: $(ECO_FLOW)/1_synth.v $(ECO_STAMPS)/netlist.md5
	ECO_DUMP_VERILOG=$< ECO_DUMP_OUT=$@ $(ECO_OPENROAD) flow/eco_netlist.tcl \
	  > $(ECO_FLOW)/logs/eco_new_netlist.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco_new_netlist.log; exit 1; }

# scan_en is held low, as functional mode has it, and the chain outputs
# are the flow's own wiring. The patch logic is mapped again with the cells
# that synthesis may use.
ECO_DONT_USE         := $(shell echo 'source flow/settings.tcl; puts $$dont_use_cells' | tclsh)

eco-patch: $(ECO_FLOW)/eco_patch.tcl
$(ECO_FLOW)/eco_patch.tcl: $(ECO_FLOW)/eco_base.net $(ECO_FLOW)/eco_new.net $(ECO_STAMPS)/patch.md5
	@test -n "$(ECO_DONT_USE)" || { echo "eco: no dont_use_cells in flow/settings.tcl"; exit 1; }
	$(PYTHON) flow/eco_patch.py --base $(ECO_FLOW)/eco_base.net --new $(ECO_FLOW)/eco_new.net \
	  --liberty $(ECO_LIBERTY) --hold scan_en=0 --inserted-port 'scan_out*' --dont-use '$(ECO_DONT_USE)' \
	  --patch $@ --report $(ECO_FLOW)/reports/eco_patch.rpt > $(ECO_FLOW)/logs/eco_patch.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/eco_patch.log; rm -f $@; exit 1; }
	cat $(ECO_FLOW)/logs/eco_patch.log

# ----------------------------------------------------------------------------
# Placement, incremental global route and local repair
# ----------------------------------------------------------------------------
eco-place: $(ECO_FLOW)/5_1_eco.odb
$(ECO_FLOW)/5_1_eco.odb: $(ECO_FLOW)/eco_patch.tcl $(ECO_FLOW)/stamps/eco_base.id $(ECO_STAMPS)/place.md5
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$< $(ECO_OPENROAD) flow/eco_place.tcl \
	  > $(ECO_FLOW)/logs/eco_place.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco_place.log; exit 1; }
	cat $(ECO_FLOW)/reports/eco_place.rpt

# ----------------------------------------------------------------------------
# Detailed route of the ECO's nets in the routed base
# ----------------------------------------------------------------------------
eco-route: $(ECO_FLOW)/5_2_route.odb
$(ECO_FLOW)/5_2_route.odb: $(ECO_FLOW)/5_1_eco.odb $(ECO_STAMPS)/route.md5
	ECO_ROUTE_STEP=guides $(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_FLOW)/logs/eco_guides.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/eco_guides.log; exit 1; }
	grep '^eco_route:' $(ECO_FLOW)/logs/eco_guides.log
	ECO_ROUTE_STEP=route $(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_FLOW)/logs/eco_route.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/eco_route.log; exit 1; }
	grep '^eco_route:' $(ECO_FLOW)/logs/eco_route.log

# ----------------------------------------------------------------------------
# Fill, final database, GDS and views, by the flow's rules
# ----------------------------------------------------------------------------
# Extraction of a routed database of the ECO's folder, by the flow's own
# script, into reports/NAME_slow.spef and NAME_fast.spef
ECO_INPUTS_extract := flow/route_extract.tcl $(FLOW_BACKEND)
$(ECO_FLOW)/reports/%_slow.spef: $(ECO_FLOW)/%.odb $(ECO_STAMPS)/extract.md5
	ROUTE_EXTRACT_DB=$* $(ECO_OPENROAD) flow/route_extract.tcl > $(ECO_FLOW)/logs/$*_extract.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/$*_extract.log; rm -f $@; exit 1; }

# Repair on the extracted route (flow/eco_repair.tcl): sizing on the
# extraction, base cells that grow moved where their row has no room,
# buffers for fanout and for drivers that cannot grow, setup to a margin.
# Its changed nets are routed by the ECO's route stage with the base's
# nets near them released and new guides, and antennas repaired. A second
# round that only sized (base cells where they stand) made the route
# slower once its released nets were routed again (-0.683 against -0.527
# ns, runs/eco_clamp_trial.rst, section 12). The flow's route ECO stage,
# whose incremental route of 685 nets did not converge here, is not used.
#
# The first round's route (5_3_repair) is extracted again, and later
# rounds on it mend what that route took back: on run r16 it left 37
# drivers over the slew limit, base buffers whose released nets came back
# longer and patch nets whose new guides went round the crowded window
# (a net of 85 um between its pins routed in 334 um), and setup -0.137 ns
# on a lane path (runs/eco_clamp_trial.rst, section 16). A later round
# sizes, buffers within the size goal's room, and routes only its own
# changed nets, with their guides made again incrementally and every other
# wire kept, so that it takes nothing back elsewhere.
ECO_INPUTS_repair  := flow/eco_repair.tcl $(FLOW_BACKEND)

# eco_repair_size,FROM,TO,SETTINGS and eco_repair_route,TO,SETTINGS
define eco_repair_size
	$(3) ECO_REPAIR_STEP=size ECO_REPAIR_FROM=$(1) ECO_REPAIR_TO=$(2) $(ECO_OPENROAD) flow/eco_repair.tcl \
	  > $(ECO_FLOW)/logs/$(2)_size.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/$(2)_size.log; exit 1; }
	grep '^eco_repair:' $(ECO_FLOW)/logs/$(2)_size.log | grep -v 'fanout of\|slew split of'
endef
define eco_repair_route
	$(2) ECO_ROUTE_FROM=$(1)_sized ECO_ROUTE_TO=$(1) ECO_ROUTE_CELLS=$(1)_cells.txt ECO_ROUTE_NETS=$(1)_nets.txt \
	  ECO_ROUTE_STEP=guides $(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_FLOW)/logs/$(1)_guides.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/$(1)_guides.log; exit 1; }
	grep '^eco_route:' $(ECO_FLOW)/logs/$(1)_guides.log
	$(2) ECO_ROUTE_FROM=$(1)_sized ECO_ROUTE_TO=$(1) ECO_ROUTE_CELLS=$(1)_cells.txt ECO_ROUTE_NETS=$(1)_nets.txt \
	  ECO_ROUTE_STEP=route $(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_FLOW)/logs/$(1)_route.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/$(1)_route.log; exit 1; }
	grep '^eco_route:' $(ECO_FLOW)/logs/$(1)_route.log
endef

# First round: 5_2_route to 5_3_repair
$(ECO_FLOW)/5_3_repair_sized.odb: $(ECO_FLOW)/5_2_route.odb $(ECO_FLOW)/reports/5_2_route_slow.spef $(ECO_STAMPS)/repair.md5
	$(call eco_repair_size,5_2_route,5_3_repair,ECO_REPAIR_BASE_MOVE=1 ECO_REPAIR_SPLIT=1 ECO_REPAIR_BASE_DB=$(ECO_BASE_DB))
$(ECO_FLOW)/5_3_repair.odb: $(ECO_FLOW)/5_3_repair_sized.odb $(ECO_STAMPS)/route.md5
	$(call eco_repair_route,5_3_repair,)

# Second and third rounds: 5_3_repair to 5_3_repair_2, and 5_3_repair_2
# to 5_3_route_eco, the database that the flow's finishing reads. They
# may also shorten the base's hold delay cells on failing paths where the
# hold slack allows (ECO_REPAIR_DELAY_CELLS). In r17 the first round left
# 190 misses and -0.068 ns; one more round left 15 and +0.216 ns, its
# leftovers drivers whose new wires its own route made longer
# (runs/eco_clamp_trial.rst, section 16). The third round left one base
# flop driving a 435 um wire to the second round's buffer at 0.79 ns, and
# another flop's far loads at 0.750012 ns at sign-off, so the later rounds
# give a base flop's far loads to a buf_8 beside it and mend slews over
# 0.73 ns (section 17).
ECO_ROUND2_MARGIN  ?= 0.2
ECO_ROUND2_SIZE    := ECO_REPAIR_BASE_MOVE=1 ECO_REPAIR_SPLIT=budget ECO_REPAIR_DELAY_CELLS=1 \
                      ECO_REPAIR_SETUP_MARGIN=$(ECO_ROUND2_MARGIN) ECO_REPAIR_BASE_DB=$(ECO_BASE_DB) \
                      ECO_REPAIR_FLOP_BUFFER=8 ECO_REPAIR_SLEW_LIMIT=0.73
ECO_ROUND2_ROUTE   := ECO_ROUTE_RELEASE=none ECO_ROUTE_GUIDES=incremental
$(ECO_FLOW)/5_3_repair_2_sized.odb: $(ECO_FLOW)/5_3_repair.odb $(ECO_FLOW)/reports/5_3_repair_slow.spef $(ECO_STAMPS)/repair.md5
	$(call eco_repair_size,5_3_repair,5_3_repair_2,$(ECO_ROUND2_SIZE))
$(ECO_FLOW)/5_3_repair_2.odb: $(ECO_FLOW)/5_3_repair_2_sized.odb $(ECO_STAMPS)/route.md5
	$(call eco_repair_route,5_3_repair_2,$(ECO_ROUND2_ROUTE))
$(ECO_FLOW)/5_3_route_eco_sized.odb: $(ECO_FLOW)/5_3_repair_2.odb $(ECO_FLOW)/reports/5_3_repair_2_slow.spef $(ECO_STAMPS)/repair.md5
	$(call eco_repair_size,5_3_repair_2,5_3_route_eco,$(ECO_ROUND2_SIZE))
$(ECO_FLOW)/5_3_route_eco.odb: $(ECO_FLOW)/5_3_route_eco_sized.odb $(ECO_STAMPS)/route.md5
	$(call eco_repair_route,5_3_route_eco,$(ECO_ROUND2_ROUTE))

# Timing and limits of the repaired route on its extraction
eco-repair-report: $(ECO_FLOW)/reports/5_3_route_eco_repair.rpt
$(ECO_FLOW)/reports/5_3_route_eco_repair.rpt: $(ECO_FLOW)/reports/5_3_route_eco_slow.spef
	ECO_REPAIR_STEP=report ECO_REPAIR_FROM=5_3_route_eco $(ECO_OPENROAD) flow/eco_repair.tcl \
	  > $(ECO_FLOW)/logs/5_3_route_eco_report.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/5_3_route_eco_report.log; exit 1; }
	grep '^eco_repair:' $(ECO_FLOW)/logs/5_3_route_eco_report.log

eco-finish: $(ECO_FLOW)/6_final.gds
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/5_3_route_eco.odb
	rm -f $(ECO_FLOW)/6_final.*
	$(ECO_FINISH_MAKE) gds

eco-views: $(ECO_FLOW)/6_final.gds
	$(ECO_FINISH_MAKE) views

# The picture is cut to 96 colours to stay small enough to commit
eco-image: $(ECO_FLOW)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(ECO_OPENROAD) flow/eco_image.tcl > $(ECO_FLOW)/logs/eco_image.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/eco_image.log; exit 1; }
	convert $(ECO_FLOW)/reports/eco_changes.png -colors 96 PNG8:runs/eco_changes.png

# ----------------------------------------------------------------------------
# Checks of the ECO's layout
# ----------------------------------------------------------------------------

# Frozen items that the sign-off's [frozen] table cannot name
eco-check-frozen: $(ECO_FLOW)/6_final.gds
	FROZEN_BASE=$(ECO_BASE_DB) FROZEN_ECO=$(ECO_FLOW)/6_final.odb \
	  $(FLOW_OPENROAD) scripts/check_eco_frozen.tcl

eco-scan-shift: $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FLOW)/6_final.v CHECKS_DIR=$(ECO_DIR)/checks

# Layout, logic and frozen groups of the clamped revision
eco-signoff-layout: $(ECO_FLOW)/6_final.gds
	signoff run $(ECO_SIGNOFF) --only layout,equiv,rtl,structure,frozen,goals \
	  --out $(ECO_SIGNOFF_OUT) -j 2

eco: eco-finish eco-image eco-check-frozen eco-scan-shift

# The project's own checks of the clamped revision, as the base has them:
# four-state simulation of the patched RTL, scan shift through every chain
# of the clamped netlist, the bench figures of its sign-off run, the
# floorplan, clock and view checks of its layout and the frozen items.
# Each runs even when an earlier one fails.
ECO_SIGNOFF_RUN ?= build/signoff_clamp

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory four-state CHECKS_DIR=$(ECO_DIR)/checks FOUR_STATE_ARGS="--rtl $(ECO_SRC)/rtl" || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory bench-figures BENCH_RUN=$(ECO_SIGNOFF_RUN) BENCH_FIGURES_ARGS="--design eco/design.json" || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOW_CHECK_DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_FLOW)/6_final.odb CLOCK_DIR=$(ECO_DIR)/checks/clock_report || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_FLOW=$(ECO_FLOW) VIEWS_DIR=$(ECO_DIR)/checks/views || status=1; \
	$(MAKE) --no-print-directory eco-check-frozen || status=1; \
	exit $$status

endif
