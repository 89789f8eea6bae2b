# ============================================================================
# eco.mk  Clamped revision: patched RTL, cases and function sign-off
# ============================================================================

ECO_DIR     ?= build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/clamp.patch
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_CONFIG  := signoff/zaurak_ics.toml -D revision=clamp
ECO_CASES   := tests/cases_clamp

.PHONY: eco-rtl eco-lint eco-cases eco-check-cases eco-bench eco-function

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The ECO's stages rerun when the checksums of their inputs change, as the
# flow's do, and not on a touch: a fresh checkout reuses what a build folder
# holds. The stamps lie outside the ECO's flow folder, whose own stamps the
# flow's rules keep.
ECO_STAMPS     := $(ECO_DIR)/stamps
ECO_INPUTS_rtl := $(ECO_PATCH) $(sort $(wildcard rtl/*.sv))

.PHONY: eco-force
$(ECO_STAMPS)/%.md5: eco-force
	$(if $(ECO_INPUTS_$*),,$(error eco: no inputs listed for the stamp $*))
	@mkdir -p $(@D)
	@md5sum $(ECO_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is remade from the committed base and the patch, and a hunk that
# needs fuzz to apply stops the build
eco-rtl: $(ECO_SRC)/patched.done
$(ECO_SRC)/patched.done: $(ECO_STAMPS)/rtl.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Elaboration with the bench (Icarus, kit cell models) and with Yosys
# read_slang, as synthesis reads it
ECO_KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ECO_KIT_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_SRAM_LIB    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

eco-lint: $(ECO_SRC)/patched.done
	@mkdir -p $(ECO_DIR)/lint
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s zaurak_ics_tb -o $(ECO_DIR)/lint/bench.vvp \
	  -l $(ECO_KIT_VERILOG)/primitives.v -l $(ECO_KIT_VERILOG)/sky130_fd_sc_hd.v \
	  tests/own/sram_standin.sv $(ECO_RTL) tb/zaurak_ics_tb.sv > $(ECO_DIR)/lint/iverilog.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/lint/iverilog.log; exit 1; }
	yosys -q -l $(ECO_DIR)/lint/yosys.log \
	  -p "read_liberty -lib $(ECO_KIT_LIB)" -p "read_liberty -lib $(ECO_SRAM_LIB)" \
	  -p "read_slang --top zaurak_ics -D SYNTHESIS --ignore-assertions --keep-hierarchy $(ECO_RTL)" \
	  -p "hierarchy -check -top zaurak_ics" -p "proc" -p "check -assert" > /dev/null \
	  || { tail -20 $(ECO_DIR)/lint/yosys.log; exit 1; }

# ----------------------------------------------------------------------------
# Cases of the clamped revision
# ----------------------------------------------------------------------------

eco-cases:
	$(PYTHON) tests/scenarios.py --revision clamp --out $(ECO_CASES)

# The runs that never write CLAMP replay the base cases, so the clamped
# model must give them line for line, the header aside
ECO_SHARED := workload idle_start strobe_timing host_clear clear_after_adapt zero_reference saturation

eco-check-cases:
	rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases/own $(ECO_DIR)/cases/shared
	$(PYTHON) tests/scenarios.py --revision clamp --out $(ECO_DIR)/cases/own
	diff -r -q $(ECO_CASES) $(ECO_DIR)/cases/own
	$(PYTHON) tests/scenarios.py --revision clamp --out $(ECO_DIR)/cases/shared $(ECO_SHARED)
	@for file in $(foreach name,$(ECO_SHARED),$(name).core $(name).host); do \
	  cmp <(tail -n +2 tests/cases/$$file) <(tail -n +2 $(ECO_DIR)/cases/shared/$$file) || exit 1; \
	done; echo "the clamped model gives the base cases of $(words $(ECO_SHARED)) runs"

# ----------------------------------------------------------------------------
# Sign-off function groups on the patched RTL
# ----------------------------------------------------------------------------

eco-bench: $(ECO_SRC)/patched.done
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_clamp_bench

eco-function: $(ECO_SRC)/patched.done
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j 2 --out build/signoff_clamp_fn
