SHELL := /bin/bash
.DELETE_ON_ERROR:

# TOOLS
OPENROAD := openroad -no_init -exit
YOSYS := yosys -q
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export YOSYS_MAX_THREADS := 8

# FLOW
COMMA := ,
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
	    env LANES=$(LANES) $(YOSYS) -l $(BUILD)/logs/synth.yosys.log -c flow/synth.tcl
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
.PHONY: cts antenna-lef route-global route repair close close2 close3 setup-pads finish gds

BACK = flow/settings_back.tcl $(COMMON)

cts: place
	@$(STAGE) cts $(BUILD)/cts.odb "flow/cts.tcl flow/clock_gate_split.tcl flow/rounds.tcl flow/calibrated_rc.tcl $(BACK) $(SDC) $(BUILD)/place.stamp" \
	    $(OPENROAD) flow/cts.tcl

# The abstract copies must stop on a kit whose antenna cells are not the
# ones expected, or whose diode states no diffusion area. Each bad case
# runs the script on a scratch kit, whose cell LEF is the kit's with one
# edit made at run time, and passes only if the script fails for the
# expected reason.
.PHONY: antenna-lef-bad
ANTENNA_BAD := build/antenna_lef_bad
KIT_CELL_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
define expect_antenna_lef_failure
	@rm -rf $(ANTENNA_BAD)/$(1)
	@mkdir -p $(ANTENNA_BAD)/$(1)/flow $(ANTENNA_BAD)/$(1)/kit/sky130A/libs.ref/sky130_fd_sc_hd/lef
	@for file in flow/antenna_lef.tcl flow/settings.tcl flow/settings_back.tcl; do ln -s "$$(realpath $$file)" $(ANTENNA_BAD)/$(1)/flow/; done
	@ln -s $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(ANTENNA_BAD)/$(1)/kit/sky130A/libs.ref/
	@sed $(2) $(KIT_CELL_LEF) > $(ANTENNA_BAD)/$(1)/kit/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	@if cmp -s $(KIT_CELL_LEF) $(ANTENNA_BAD)/$(1)/kit/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef; then \
	    echo "$(1): the bad copy of the cell LEF is no different"; exit 1; \
	fi
	@if (cd $(ANTENNA_BAD)/$(1) && PDK_ROOT=$$PWD/kit tclsh flow/antenna_lef.tcl) > $(ANTENNA_BAD)/$(1).log 2>&1; then \
	    echo "$(1): the abstract copy passed a bad kit"; exit 1; \
	fi; \
	grep -q '$(3)' $(ANTENNA_BAD)/$(1).log || { echo "$(1): the script failed, but not on '$(3)'"; exit 1; }; \
	echo "$(1): rejected"
endef

antenna-lef-bad:
	$(call expect_antenna_lef_failure,no_diffusion,'/^MACRO sky130_fd_sc_hd__diode_2$$/$(COMMA)/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNADIFFAREA/d}',states no diffusion area)
	$(call expect_antenna_lef_failure,extra_antenna_cell,'/^MACRO sky130_fd_sc_hd__buf_1$$/$(COMMA)/^END sky130_fd_sc_hd__buf_1$$/s/CLASS CORE ;/CLASS CORE ANTENNACELL ;/',antenna cells: found)

# Global routing runs under the GUI, which alone fills the congestion map;
# detailed routing runs in a fresh session (see flow/route.tcl)
# The SRAM and cell abstracts with antenna values that follow the layouts,
# for routing and the sign-off, see flow/antenna_lef.tcl
antenna-lef:
	@$(STAGE) antenna_lef $(BUILD)/lef/sky130_fd_sc_hd.lef "flow/antenna_lef.tcl $(BACK)" \
	    tclsh flow/antenna_lef.tcl

route-global: cts antenna-lef
	@$(STAGE) route_global $(BUILD)/global_route.odb "flow/route.tcl $(BACK) $(SDC) $(BUILD)/cts.stamp $(BUILD)/antenna_lef.stamp" \
	    env ROUTE_STEP=global QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/route.tcl

route: route-global
	@$(STAGE) route $(BUILD)/route.odb "flow/route.tcl $(BACK) $(BUILD)/route_global.stamp" \
	    env ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl

# One repair round on the routed database's own extracted parasitics;
# REPAIR_ROUNDS=0 passes the routed database on unchanged
REPAIR_ROUNDS ?= 1
repair: route
	@$(STAGE) repair $(BUILD)/repair.odb "flow/repair.tcl flow/rounds.tcl flow/extract.tcl flow/calibrated_rc.tcl $(BACK) $(SDC) $(BUILD)/route.stamp" \
	    env REPAIR_ROUNDS=$(REPAIR_ROUNDS) $(OPENROAD) flow/repair.tcl

# The closing round mends what the repair round left, see flow/close.tcl
close: repair
	@$(STAGE) close $(BUILD)/close.odb "flow/close.tcl flow/settings_close.tcl flow/rounds.tcl flow/route_round.tcl flow/extract.tcl flow/calibrated_rc.tcl $(BACK) $(SDC) $(BUILD)/repair.stamp" \
	    $(OPENROAD) flow/close.tcl

# A second round on the first one's routing and extraction
close2: close
	@$(STAGE) close2 $(BUILD)/close2.odb "flow/close.tcl flow/settings_close.tcl flow/rounds.tcl flow/route_round.tcl flow/extract.tcl flow/calibrated_rc.tcl $(BACK) $(SDC) $(BUILD)/close.stamp" \
	    env CLOSE_ROUND=2 $(OPENROAD) flow/close.tcl

# A third on the second's, aiming higher (see flow/settings_close.tcl)
close3: close2
	@$(STAGE) close3 $(BUILD)/close3.odb "flow/close.tcl flow/settings_close.tcl flow/rounds.tcl flow/route_round.tcl flow/extract.tcl flow/calibrated_rc.tcl $(BACK) $(SDC) $(BUILD)/close2.stamp" \
	    env CLOSE_ROUND=3 $(OPENROAD) flow/close.tcl

# Skew pads before the registers still short of setup, see flow/setup_pads.tcl
setup-pads: close3
	@$(STAGE) setup_pads $(BUILD)/setup_pads.odb "flow/setup_pads.tcl flow/settings_close.tcl flow/rounds.tcl flow/route_round.tcl flow/extract.tcl flow/calibrated_rc.tcl $(BACK) $(SDC) $(BUILD)/close3.stamp" \
	    $(OPENROAD) flow/setup_pads.tcl

finish: setup-pads
	@$(STAGE) finish $(BUILD)/final.odb "flow/finish.tcl $(BACK) $(SDC) $(BUILD)/setup_pads.stamp" \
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
ECO_SCRIPTS = flow/eco_procs.tcl flow/settings_eco.tcl flow/rounds.tcl flow/calibrated_rc.tcl $(BACK) \
    constraints/fde_eco_func.sdc $(SDC) $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
ECO_INPUTS = flow/eco.tcl $(ECO_SCRIPTS) $(BUILD)/final.odb \
    $(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_PARASITICS)/ff_n40C_1v95.spef

# Three stages: the first round routes the repaired base, the second goes
# on from its database, so that a change to the second does not route the
# first again, and the third mends the pins that the second's own
# extraction still finds over the transition limit (flow/eco_slew.tcl).
# The automotive revision is the third's database, fde_eco_slew.odb.
eco:
	@$(STAGE) eco_round1 $(ECO)/fde_eco_round1.odb "$(ECO_INPUTS)" \
	    env ECO_PARASITICS=$(ECO_PARASITICS) $(OPENROAD) flow/eco.tcl
	@$(STAGE) eco $(ECO)/fde_eco.odb "flow/eco_round2.tcl $(ECO_SCRIPTS) $(BUILD)/eco_round1.stamp" \
	    $(OPENROAD) flow/eco_round2.tcl
	@$(STAGE) eco_slew $(ECO)/fde_eco_slew.odb "flow/eco_slew.tcl $(ECO_SCRIPTS) $(BUILD)/eco.stamp" \
	    $(OPENROAD) flow/eco_slew.tcl
	@$(STAGE) eco_gds $(ECO)/fde_eco_slew.gds "flow/stream_gds.py $(BUILD)/eco_slew.stamp" \
	    $(KLAYOUT_PYTHON) flow/stream_gds.py $(ECO)/fde_eco_slew.def $(ECO)/fde_eco_slew.gds $(ECO)/reports/fde_eco_slew.png
	@cat $(ECO)/reports/fde_eco.summary.rpt $(ECO)/reports/fde_eco_slew.summary.rpt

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

check-floorplan-bad: global-place
	$(call expect_failure,bad_database,FLOORPLAN_DB=$(FLOORPLAN_BAD)/fde_bad.def,the north row is R0)
	$(call expect_failure,bad_settings,FLOORPLAN_DB=$(FLOORPLAN_BAD)/fde_bad.def FLOORPLAN_SETTINGS=$(FLOORPLAN_BAD)/settings_met5.tcl,signal routing layers)
	$(call expect_failure,bad_outline,FLOORPLAN_DB=$(FLOORPLAN_BAD)/fde_bad.def FLOORPLAN_STAGE=final FLOORPLAN_SETTINGS=$(FLOORPLAN_BAD)/settings_outline.tcl,outline)
	$(call expect_failure,bad_utilization,FLOORPLAN_DB=$(FLOORPLAN_BAD)/fde_bad.def FLOORPLAN_STAGE=final FLOORPLAN_SETTINGS=$(FLOORPLAN_BAD)/settings_outline.tcl,utilization)
	$(call expect_failure,bad_output_reach,FLOORPLAN_DB=$(BUILD)/global_place.odb FLOORPLAN_STAGE=global FLOORPLAN_OUTPUT_REACH=0,cells, the first)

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

# BENCH AT ANOTHER LANE COUNT
# FDE_LANES sets the lane count of both the bench and the DUT, which the sign-off bench takes at
# the RTL's default. The kit's cell models are read at run time, outside the repository.
.PHONY: bench-lanes

BENCH_LANES_TESTS ?= workload
BENCH_LANES_BUILD = build/bench_lanes/l$(LANES)
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

bench-lanes:
	@test -n "$(LANES)" || { echo "bench-lanes: give the lane count, as in make bench-lanes LANES=2"; exit 1; }
	@mkdir -p $(BENCH_LANES_BUILD)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Werror-USERERROR -DFUNCTIONAL -DUNIT_DELAY= +define+FDE_LANES=$(LANES) \
	    --Mdir $(BENCH_LANES_BUILD)/obj --top-module fde_tb -o bench -j 4 \
	    $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	    $(RTL_FILES) tb/fde_tb.v > $(BENCH_LANES_BUILD)/build.log 2>&1 || \
	    { grep -m5 '%Error' $(BENCH_LANES_BUILD)/build.log; echo "bench-lanes: no bench at LANES=$(LANES)"; exit 1; }
	@failed=0; \
	for test in $(BENCH_LANES_TESTS); do \
	    log=$(BENCH_LANES_BUILD)/$$test.log; \
	    timeout 600 $(BENCH_LANES_BUILD)/obj/bench +test=$$test +period_ns=12 > $$log 2>&1 || failed=1; \
	    grep '^FIGURE' $$log; \
	    grep -m5 'BENCH FAIL' $$log && failed=1; \
	    [ "$$(grep -v '^- ' $$log | tail -n1)" = "BENCH PASS" ] || failed=1; \
	    echo "bench-lanes: $$test at LANES=$(LANES), log in $$log"; \
	done; \
	if [ $$failed = 0 ]; then echo "BENCH-LANES PASS"; else echo "BENCH-LANES FAIL"; exit 1; fi

# SIGN-OFF
.PHONY: signoff-function signoff-early

SIGNOFF_JOBS ?= 8

signoff-function:
	signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

signoff-early: global-place antenna-lef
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
	STAGE=final $(OPENROAD) scripts/eco_headroom.tcl || failed=1; \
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
	$(call expect_bound_failure,eco_headroom_bad,STAGE=final ECO_MAX_TRANSITION=0.05 ECO_HEADROOM_SHARE=0.01,scripts/eco_headroom.tcl,^FAIL the ECO faces)

# Skew and hold-buffer share of the ECO revision, on its database and its
# own extraction. The clock tree is frozen, so the skew should not move;
# the hold share counts the base's hold buffers and the ECO's together.
.PHONY: own-checks-eco
own-checks-eco: eco
	@failed=0; \
	FLOW_BUILD=$(ECO) FLOW_LIB=$(BUILD)/lib STAGE=fde_eco_slew $(OPENROAD) scripts/clock_skew.tcl || failed=1; \
	FLOW_BUILD=$(ECO) STAGE=fde_eco_slew $(OPENROAD) scripts/hold_share.tcl || failed=1; \
	exit $$failed

# Added, resized and moved cells of the ECO against the base's standard
# cells; the bad bound must fail on the share itself
eco-share:
	$(OPENROAD) scripts/eco_share.tcl

eco-share-bad:
	$(call expect_bound_failure,eco_share_bad,ECO_SHARE_LIMIT=0.001,scripts/eco_share.tcl,^FAIL the ECO adds)

# The review check must fail when its bounds are out of reach
review-checks-bad:
	$(call expect_bound_failure,review_checks_bad,STAGE=final REVIEW_MIN_SLACK=20,scripts/review_checks.tcl,^FAIL U0: slack)

# The automotive revision follows the base, since it starts from the
# base's final database and the parasitics of its sign-off run.
# SIGNOFF_FLAGS passes --record or --release to both sign-off runs. The
# base's own checks read only the base's database and run beside the ECO.
SIGNOFF_FLAGS ?=
signoff: gds
	@failed=0; \
	signoff run signoff/fde.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) -k -j2 own-checks-final signoff-eco || failed=1; \
	exit $$failed

.PHONY: signoff-eco
signoff-eco: eco
	@failed=0; \
	signoff run signoff/fde_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) eco-share eco-share-bad own-checks-eco || failed=1; \
	exit $$failed

# CONTINUOUS INTEGRATION
.PHONY: ci ci-layout check-floorplan-placed

check-floorplan-placed: global-place
	FLOORPLAN_DB=$(BUILD)/global_place.odb FLOORPLAN_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl

# The function checks and the flow run side by side, about 20 minutes together;
# the bench also runs once at the lane count that is not the default
CI_LANES ?= 4

ci:
	$(MAKE) model-check four-state four-state-bad scan-shift-bad antenna-lef-bad
	$(MAKE) bench-lanes LANES=$(CI_LANES)
	$(MAKE) -j2 signoff-function ci-layout

ci-layout: signoff-early check-floorplan-placed check-floorplan-bad

# HAND-OFF
# Views of the base revision and of the automotive ECO revision, each from
# its own routed database. The inputs are variables, so that views can be
# written from another build folder.
.PHONY: handoff check-views check-views-bad

HANDOFF := build/handoff
HANDOFF_THREADS ?= 2
export HANDOFF_THREADS

BASE_ODB ?= $(BUILD)/final.odb
BASE_NETLIST ?= $(BUILD)/final.v
BASE_DEF ?= $(BUILD)/final.def
BASE_GDS ?= $(BUILD)/final.gds
BASE_FUNC_SDC ?= constraints/fde_func.sdc
BASE_SHIFT_SDC ?= constraints/fde_shift.sdc

ECO_ODB ?= $(BUILD)/eco/fde_eco_slew.odb
ECO_NETLIST ?= $(BUILD)/eco/fde_eco_slew.v
ECO_DEF ?= $(BUILD)/eco/fde_eco_slew.def
ECO_GDS ?= $(BUILD)/eco/fde_eco_slew.gds
ECO_FUNC_SDC ?= constraints/fde_eco_func.sdc
ECO_SHIFT_SDC ?= constraints/fde_eco_shift.sdc

HANDOFF_SCRIPTS = flow/handoff_views.tcl $(BACK)

# One OpenROAD session writes the layout views and the parasitics, one
# each mode's SDC and one each corner's model
define handoff_views
	@$(STAGE) handoff_$(1)_views $(HANDOFF)/$(1)/fde.ff.spef \
	    "$(HANDOFF_SCRIPTS) $($(2)_ODB) $($(2)_NETLIST) $($(2)_GDS)" \
	    env HANDOFF_STEP=views HANDOFF_DB=$($(2)_ODB) HANDOFF_OUT=$(HANDOFF)/$(1) \
	        HANDOFF_NETLIST=$($(2)_NETLIST) HANDOFF_GDS=$($(2)_GDS) $(OPENROAD) flow/handoff_views.tcl
	@$(STAGE) handoff_$(1)_func $(HANDOFF)/$(1)/fde.func.sdc \
	    "$(HANDOFF_SCRIPTS) $($(2)_ODB) $($(2)_FUNC_SDC) $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/fde.$(corner).spef)" \
	    env HANDOFF_STEP=sdc MODE=func HANDOFF_SDC=$($(2)_FUNC_SDC) HANDOFF_DB=$($(2)_ODB) HANDOFF_OUT=$(HANDOFF)/$(1) \
	        $(OPENROAD) flow/handoff_views.tcl
	@$(STAGE) handoff_$(1)_shift $(HANDOFF)/$(1)/fde.shift.sdc \
	    "$(HANDOFF_SCRIPTS) $($(2)_ODB) $($(2)_SHIFT_SDC) $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/fde.$(corner).spef)" \
	    env HANDOFF_STEP=sdc MODE=shift HANDOFF_SDC=$($(2)_SHIFT_SDC) HANDOFF_DB=$($(2)_ODB) HANDOFF_OUT=$(HANDOFF)/$(1) \
	        $(OPENROAD) flow/handoff_views.tcl
	@for corner in ss tt ff; do \
	    $(STAGE) handoff_$(1)_$$corner $(HANDOFF)/$(1)/fde.$$corner.lib \
	        "$(HANDOFF_SCRIPTS) $($(2)_ODB) $(HANDOFF)/$(1)/fde.func.sdc $(HANDOFF)/$(1)/fde.$$corner.spef" \
	        env HANDOFF_STEP=model CORNER=$$corner HANDOFF_DB=$($(2)_ODB) HANDOFF_OUT=$(HANDOFF)/$(1) \
	            $(OPENROAD) flow/handoff_views.tcl || exit 1; \
	done
endef

# gds and eco run the flow up to both databases. To write views from
# another build without running it, skip both with make's -o:
#   make -o gds -o eco handoff BASE_ODB=... ECO_ODB=... (and the other inputs)
handoff: gds eco
	$(call handoff_views,base,BASE)
	$(call handoff_views,eco,ECO)

CHECK_VIEWS = $(KLAYOUT_PYTHON) scripts/check_views.py

check-views: handoff
	@failed=0; \
	$(CHECK_VIEWS) $(HANDOFF)/base $(BASE_DEF) || failed=1; \
	$(CHECK_VIEWS) $(HANDOFF)/eco $(ECO_DEF) || failed=1; \
	exit $$failed

# Each bad case links the base views but one, which it derives from the
# real view, and passes only if the check fails on it for the expected reason
define expect_views_failure
	@rm -rf $(HANDOFF)/bad/$(1)
	@mkdir -p $(HANDOFF)/bad/$(1)
	@for view in $(HANDOFF)/base/*; do ln -s "$$(realpath $$view)" $(HANDOFF)/bad/$(1)/; done
	@rm $(HANDOFF)/bad/$(1)/$(2)
	@$(3) < $(HANDOFF)/base/$(2) > $(HANDOFF)/bad/$(1)/$(2) || true
	@if cmp -s $(HANDOFF)/base/$(2) $(HANDOFF)/bad/$(1)/$(2); then \
	    echo "$(1): the bad copy of $(2) is no different"; exit 1; \
	fi
	@if $(CHECK_VIEWS) $(HANDOFF)/bad/$(1) $(BASE_DEF) > $(HANDOFF)/bad/$(1).log 2>&1; then \
	    echo "$(1): the view check passed a bad case"; exit 1; \
	fi; \
	grep -q '^FAIL $(4)' $(HANDOFF)/bad/$(1).log || \
	    { echo "$(1): the check failed, but not on '$(4)'"; exit 1; }; \
	echo "$(1): rejected, $$(grep -c '^FAIL' $(HANDOFF)/bad/$(1).log) failures"
endef

DROP_PIN = grep -v '^det_ready,'
MOVE_PIN = sed 's/^reg_ack,output,south,/reg_ack,output,north,/'
WRONG_SIZE = sed -E 's/^( *SIZE +)[0-9.]+/\15000/'
CUT_MODEL = head -n 200

check-views-bad: handoff
	$(call expect_views_failure,pin_dropped,fde.pins.csv,$(DROP_PIN),pin order: pins and directions)
	$(call expect_views_failure,pin_moved,fde.pins.csv,$(MOVE_PIN),pin order: sides)
	$(call expect_views_failure,lef_size,fde.lef,$(WRONG_SIZE),LEF SIZE equals the DEF die area)
	$(call expect_views_failure,model_cut,fde.ff.lib,$(CUT_MODEL),Liberty ff)

# HOUSEKEEPING
.PHONY: clean-flow

clean-flow:
	rm -rf $(BUILD)
