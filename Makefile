SHELL := /bin/bash
.DELETE_ON_ERROR:

# TOOLS
OPENROAD := openroad -no_init -exit
YOSYS := yosys -q
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export YOSYS_MAX_THREADS := 8

# FLOW
BUILD := build/flow
RTL_LIST ?= rtl/files.f
export RTL_LIST

RTL_FILES = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST) 2>/dev/null)
COMMON = flow/settings.tcl flow/common.tcl
SDC = constraints/fde_func.sdc
STAGE = flow/stage.sh

.PHONY: flow lib synth floorplan pdn global-place place place-report

flow: place-report

lib:
	@$(STAGE) lib $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib "flow/sram_lib.tcl flow/settings.tcl" \
	    tclsh flow/sram_lib.tcl

synth:
	@test -f $(RTL_LIST) || { echo "synth: $(RTL_LIST) is missing"; exit 1; }
	@$(STAGE) synth $(BUILD)/synth.v "flow/synth.tcl flow/settings.tcl $(RTL_LIST) $(RTL_FILES)" \
	    $(YOSYS) -l $(BUILD)/logs/synth.yosys.log -c flow/synth.tcl
	@grep -m1 -A12 'cells$$' $(BUILD)/reports/synth_stat.rpt | head -1

floorplan: lib synth
	@$(STAGE) floorplan $(BUILD)/floorplan.odb \
	    "flow/floorplan.tcl flow/scan_swap.tcl $(COMMON) $(SDC) $(BUILD)/lib.stamp $(BUILD)/synth.stamp" \
	    $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(BUILD)/pdn.odb "flow/pdn.tcl $(COMMON) $(BUILD)/floorplan.stamp" \
	    $(OPENROAD) flow/pdn.tcl

global-place: pdn
	@$(STAGE) global_place $(BUILD)/global_place.odb \
	    "flow/global_place.tcl flow/calibrated_rc.tcl flow/settings_back.tcl $(COMMON) $(SDC) $(BUILD)/pdn.stamp" \
	    $(OPENROAD) flow/global_place.tcl

place: global-place
	@$(STAGE) place $(BUILD)/place.odb "flow/place.tcl flow/scan_stitch.tcl flow/calibrated_rc.tcl flow/settings_back.tcl $(COMMON) $(SDC) $(BUILD)/global_place.stamp" \
	    $(OPENROAD) flow/place.tcl

place-report: place
	@$(STAGE) place_report $(BUILD)/reports/place.summary.rpt \
	    "flow/report.tcl $(COMMON) $(SDC) $(BUILD)/place.stamp" \
	    env STAGE=place $(OPENROAD) flow/report.tcl
	@for mode in func shift; do \
	    $(STAGE) place_$$mode $(BUILD)/reports/place.$$mode.check_setup.rpt \
	        "flow/check_mode.tcl $(COMMON) constraints/fde_$$mode.sdc $(BUILD)/place.stamp" \
	        env STAGE=place MODE=$$mode $(OPENROAD) flow/check_mode.tcl || exit 1; \
	done
	@$(STAGE) place_image $(BUILD)/reports/place.png \
	    "flow/layout_image.py $(BUILD)/place.stamp" \
	    $(KLAYOUT_PYTHON) flow/layout_image.py $(BUILD)/place.def $(BUILD)/reports/place.png
	@cat $(BUILD)/reports/place.summary.rpt

# CLOCK TREE, ROUTING AND FINISHING
.PHONY: cts sram-lef route-global route repair finish gds

BACK = flow/settings_back.tcl $(COMMON)

cts: place
	@$(STAGE) cts $(BUILD)/cts.odb "flow/cts.tcl flow/clock_gate_split.tcl flow/calibrated_rc.tcl $(BACK) $(SDC) $(BUILD)/place.stamp" \
	    $(OPENROAD) flow/cts.tcl

# Global routing runs under the GUI, which alone fills the congestion map;
# detailed routing runs in a fresh session (see flow/route.tcl)
# The SRAM abstract with antenna gate areas, for routing and the sign-off
sram-lef:
	@$(STAGE) sram_lef $(BUILD)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef "flow/sram_lef.tcl $(BACK)" \
	    tclsh flow/sram_lef.tcl

route-global: cts sram-lef
	@$(STAGE) route_global $(BUILD)/global_route.odb "flow/route.tcl $(BACK) $(SDC) $(BUILD)/cts.stamp $(BUILD)/sram_lef.stamp" \
	    env ROUTE_STEP=global QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/route.tcl

route: route-global
	@$(STAGE) route $(BUILD)/route.odb "flow/route.tcl $(BACK) $(BUILD)/route_global.stamp" \
	    env ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl

# One repair round on the routed database's own extracted parasitics;
# REPAIR_ROUNDS=0 passes the routed database on unchanged
REPAIR_ROUNDS ?= 1
repair: route
	@$(STAGE) repair $(BUILD)/repair.odb "flow/repair.tcl flow/extract.tcl flow/calibrated_rc.tcl $(BACK) $(SDC) $(BUILD)/route.stamp" \
	    env REPAIR_ROUNDS=$(REPAIR_ROUNDS) $(OPENROAD) flow/repair.tcl

finish: repair
	@$(STAGE) finish $(BUILD)/final.odb "flow/finish.tcl $(BACK) $(SDC) $(BUILD)/repair.stamp" \
	    $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAGE) gds $(BUILD)/final.gds "flow/stream_gds.py $(BUILD)/finish.stamp" \
	    $(KLAYOUT_PYTHON) flow/stream_gds.py $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/reports/final.png

# AUTOMOTIVE ECO
# Starts from the base's final database and the parasitics of its whole
# sign-off run. Both must be there already: the base flow is not run again.
.PHONY: eco eco-share eco-share-bad

ECO := $(BUILD)/eco
ECO_PARASITICS ?= build/signoff/fde/parasitics
ECO_INPUTS = flow/eco.tcl flow/settings_eco.tcl flow/calibrated_rc.tcl $(BACK) \
    constraints/fde_eco_func.sdc $(SDC) $(BUILD)/final.odb \
    $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_PARASITICS)/ff_n40C_1v95.spef

eco:
	@$(STAGE) eco $(ECO)/fde_eco.odb "$(ECO_INPUTS)" \
	    env ECO_PARASITICS=$(ECO_PARASITICS) $(OPENROAD) flow/eco.tcl
	@$(STAGE) eco_gds $(ECO)/fde_eco.gds "flow/stream_gds.py $(BUILD)/eco.stamp" \
	    $(KLAYOUT_PYTHON) flow/stream_gds.py $(ECO)/fde_eco.def $(ECO)/fde_eco.gds $(ECO)/reports/fde_eco.png
	@cat $(ECO)/reports/fde_eco.summary.rpt

# CHECKS
.PHONY: check-floorplan check-floorplan-bad

FLOORPLAN_BAD := tests/cases/floorplan_bad

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# A bad case passes only if the check fails on it for the expected reason
define expect_failure
	@mkdir -p $(BUILD)/logs
	@if env $(2) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_$(1).log 2>&1; then \
	    echo "$(1): the floorplan check passed a bad case"; exit 1; \
	fi; \
	grep -q '^FAIL.*$(3)' $(BUILD)/logs/check_floorplan_$(1).log || \
	    { echo "$(1): the check failed, but not on '$(3)'"; exit 1; }; \
	echo "$(1): rejected, $$(grep -c '^FAIL' $(BUILD)/logs/check_floorplan_$(1).log) failures"
endef

check-floorplan-bad:
	$(call expect_failure,bad_database,FLOORPLAN_DB=$(FLOORPLAN_BAD)/fde_bad.def,the north row is R0)
	$(call expect_failure,bad_settings,FLOORPLAN_DB=$(FLOORPLAN_BAD)/fde_bad.def FLOORPLAN_SETTINGS=$(FLOORPLAN_BAD)/settings_met5.tcl,signal routing layers)
	$(call expect_failure,bad_outline,FLOORPLAN_DB=$(FLOORPLAN_BAD)/fde_bad.def FLOORPLAN_STAGE=final FLOORPLAN_SETTINGS=$(FLOORPLAN_BAD)/settings_outline.tcl,outline)
	$(call expect_failure,bad_utilization,FLOORPLAN_DB=$(FLOORPLAN_BAD)/fde_bad.def FLOORPLAN_STAGE=final FLOORPLAN_SETTINGS=$(FLOORPLAN_BAD)/settings_outline.tcl,utilization)

# OWN CHECKS
.PHONY: model-check four-state four-state-bad scan-shift scan-shift-bad

model-check:
	python3 model/test_model.py

four-state:
	scripts/four_state.sh rtl build/four_state/rtl

# The check must fail on its bad input
four-state-bad:
	@if scripts/four_state.sh tests/cases/four_state_bad/fde.v build/four_state/bad > /dev/null; then \
	    echo "four-state: the check passed a bad input"; exit 1; \
	fi; echo "four-state: bad input rejected"

# The shift test runs on the placed netlist with the chain order that the
# stitching wrote
scan-shift: place
	scripts/scan_shift.sh $(BUILD)/place.v $(BUILD)/scan_chains.txt build/scan_shift

scan-shift-bad:
	@if scripts/scan_shift.sh tests/cases/scan_bad/fde.v tests/cases/scan_bad/scan_chains.txt build/scan_shift_bad > build/scan_shift_bad.log 2>&1; then \
	    echo "scan-shift: the check passed a bad input"; exit 1; \
	fi; grep -q '^SCAN FAIL chain 4:' build/scan_shift_bad.log && echo "scan-shift: bad input rejected"

# SIGN-OFF
.PHONY: signoff-function signoff-early

SIGNOFF_JOBS ?= 8

signoff-function:
	signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

signoff-early: global-place sram-lef
	signoff run signoff/fde.toml --early $(BUILD)/global_place.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

# The IR-drop feed points, generated from the power grid and committed
.PHONY: power-sources
power-sources: pdn
	$(OPENROAD) scripts/power_sources.tcl

# FULL SIGN-OFF
# Rebuilds the layout, then runs the sign-off command and the project's own
# checks on the final database and netlist. Every step runs, and the target
# fails if any of them failed.
.PHONY: signoff own-checks-final review-checks-bad

own-checks-final: gds
	@failed=0; \
	scripts/scan_shift.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt build/scan_shift_final || failed=1; \
	scripts/four_state.sh $(BUILD)/final.v build/four_state/final || failed=1; \
	$(MAKE) bounds-bad || failed=1; \
	STAGE=final $(OPENROAD) scripts/clock_skew.tcl || failed=1; \
	STAGE=final $(OPENROAD) scripts/hold_share.tcl || failed=1; \
	FLOORPLAN_DB=$(BUILD)/final.odb FLOORPLAN_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl || failed=1; \
	STAGE=final $(OPENROAD) scripts/review_checks.tcl || failed=1; \
	$(MAKE) review-checks-bad || failed=1; \
	exit $$failed

# A bad bound passes only if the check fails on it for the expected reason
define expect_bound_failure
	@mkdir -p $(BUILD)/logs
	@if env $(2) $(OPENROAD) $(3) > $(BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1): passed a bad bound"; exit 1; \
	fi; \
	grep -q '$(4)' $(BUILD)/logs/$(1).log || \
	    { echo "$(1): failed, but not on '$(4)'"; exit 1; }; \
	echo "$(1): bad bound rejected"
endef

# The skew and hold-share checks must fail on a bound that the final
# database cannot meet; they run before the real checks, which write the
# same reports again
.PHONY: bounds-bad
bounds-bad:
	$(call expect_bound_failure,clock_skew_bad,STAGE=final CLOCK_SKEW_LIMIT=0.001,scripts/clock_skew.tcl,^FAIL clk at ss: skew)
	$(call expect_bound_failure,hold_share_bad,STAGE=final HOLD_SHARE_LIMIT=0.01,scripts/hold_share.tcl,^FAIL hold repair cells take)

# Added, resized and moved cells of the ECO against the base's standard
# cells; the bad bound must fail on the share itself
eco-share:
	$(OPENROAD) scripts/eco_share.tcl

eco-share-bad:
	$(call expect_bound_failure,eco_share_bad,ECO_SHARE_LIMIT=0.001,scripts/eco_share.tcl,^FAIL the ECO adds)

# The review check must fail when its bounds are out of reach
review-checks-bad:
	$(call expect_bound_failure,review_checks_bad,STAGE=final REVIEW_MIN_SLACK=20,scripts/review_checks.tcl,^FAIL U0: slack)

signoff: gds
	@failed=0; \
	signoff run signoff/fde.toml -j $(SIGNOFF_JOBS) || failed=1; \
	$(MAKE) own-checks-final || failed=1; \
	exit $$failed

# CONTINUOUS INTEGRATION
.PHONY: ci ci-layout check-floorplan-placed

check-floorplan-placed: global-place
	FLOORPLAN_DB=$(BUILD)/global_place.odb FLOORPLAN_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl

# The function checks and the flow run side by side, about 20 minutes together
ci:
	$(MAKE) model-check four-state four-state-bad scan-shift-bad
	$(MAKE) -j2 signoff-function ci-layout

ci-layout: signoff-early check-floorplan-placed check-floorplan-bad

# HOUSEKEEPING
.PHONY: clean-flow

clean-flow:
	rm -rf $(BUILD)
