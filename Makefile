FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
THREADS := 8
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -exit -threads $(THREADS)

PLATFORM := build/platform/asap7
FLOW := build/flow

# the released database: release 1.3, the ECO on release 1.2's build/eco,
# which is the ECO on release 1.1's build/flow
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
CSR_ECO := build/csr_eco
CSR_SRC := $(CSR_ECO)/src
CSR_PATCHES := $(sort $(wildcard eco/csr/*.patch))
FINAL := $(CSR_ECO)
export FINAL_DB := $(FINAL)/6_final.odb
SIGNOFF_CONFIG := signoff/ifu_csr_eco.toml
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
RTL ?= $(sort $(wildcard rtl/*.sv))

# DFFHQx4 has no scan twin; the rest is the platform's own list, which the
# command line replaces
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: platform synth floorplan place cts route gds views ci-flow check-flow ir-estimate clean-flow FORCE

platform: $(PLATFORM)/.built
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_5_pin_place.odb
place: $(FLOW)/3_3_place.odb
cts: $(FLOW)/4_1_cts.odb
views: build/views/.built
route: $(FLOW)/5_5_eco.odb
gds: $(FINAL)/6_final.gds
ci-flow: check-flow

# content stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when one
# of them changes. Steps depend on stamps, so a new date alone reruns none.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# seven-layer platform
$(eval $(call stamp,platform,scripts/setup_platform.tcl $(KIT)/lef/asap7_tech_1x_201209.lef \
    $(KIT)/KLayout/asap7.lyt $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules))
$(PLATFORM)/.built: $(STAMPS)/platform.sha256
	tclsh scripts/setup_platform.tcl $(KIT) $(PLATFORM)
	touch $@

# synthesis, in ORFS
$(eval $(call stamp,synth,$(RTL) flow/config.mk flow/synth.tcl flow/constraints/ifu_func.sdc \
    $(STAMPS)/platform.sha256))
$(FLOW)/1_synth.v: $(STAMPS)/synth.sha256 $(PLATFORM)/.built
	rm -rf $(FLOW)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk IFU_ROOT=$(CURDIR) \
	    NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)" synth
	cp $(FLOW)/orfs/results/asap7/ifu/base/1_2_yosys.v $@

# own stages, each from the database before it
STAGE_INPUTS := flow/common.tcl flow/constraints/ifu_func.sdc
define stage
$(eval $(call stamp,$(1),flow/$(2).tcl $(STAGE_INPUTS) $(3)))
$(FLOW)/$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/$(1).log flow/$(2).tcl
endef
$(eval $(call stage,2_1_floorplan,floorplan,$(FLOW)/1_synth.v))
$(eval $(call stage,2_2_macro_place,macro_place,$(FLOW)/2_1_floorplan.odb))
$(eval $(call stage,2_3_tapcell,tapcell,$(FLOW)/2_2_macro_place.odb))
$(eval $(call stage,2_4_pdn,pdn,$(FLOW)/2_3_tapcell.odb))
$(eval $(call stage,2_5_pin_place,pin_place,$(FLOW)/2_4_pdn.odb))
$(eval $(call stage,3_1_global_place,global_place,$(FLOW)/2_5_pin_place.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(FLOW)/3_1_global_place.odb))
$(eval $(call stage,3_3_place,place,$(FLOW)/3_2_scan_stitch.odb))
$(eval $(call stage,4_1_cts,cts,$(FLOW)/3_3_place.odb flow/hold.tcl))
$(eval $(call stage,4_2_shift_hold,shift_hold,$(FLOW)/4_1_cts.odb flow/constraints/ifu_shift.sdc flow/hold.tcl))
$(eval $(call stage,5_1_global_route,global_route,$(FLOW)/4_2_shift_hold.odb flow/hold.tcl))
$(eval $(call stage,5_2_detail_route,detail_route,$(FLOW)/5_1_global_route.odb))
$(FLOW)/5_2_detail_route.def: $(FLOW)/5_2_detail_route.odb ;

# ECO rounds, each on the routed wires of the stage before
# A round given a change list (third argument) applies it before repairing.
# The rounds without one clear ECO_CHANGES, so that none reads a list from the
# environment.
# A round whose router stops with DRT-1231 writes NAME_try2.odb and ends, and
# the route runs again from it in a session of its own, up to a third try.
# The stopped session still holds the router's 33 GB, so it must end before
# the next try starts (CL9 lost its first round to the memory limit).
define eco_round
$(eval $(call stamp,$(2),flow/eco.tcl $(STAGE_INPUTS) flow/hold.tcl $(FLOW)/$(1).odb $(FLOW)/$(1).def $(3)))
$(FLOW)/$(2).odb: $(STAMPS)/$(2).sha256
	@mkdir -p $(LOGS)
	rm -f $(FLOW)/$(2).odb $(FLOW)/$(2)_try*.odb
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_CHANGES=$(3) $(OPENROAD) -log $(LOGS)/$(2).log flow/eco.tcl
	for try in 2 3; do \
	    test -f $(FLOW)/$(2)_try$$$$try.odb || break; \
	    ECO_OUTPUT=$(2) ECO_ROUTE_TRY=$$$$try $(OPENROAD) -log $(LOGS)/$(2)_try$$$$try.log flow/eco.tcl || exit 1; \
	done
	test -f $(FLOW)/$(2).odb || { echo "FAIL $(2) wrote no database" >&2; exit 1; }
$(FLOW)/$(2).def: $(FLOW)/$(2).odb ;
endef
$(eval $(call eco_round,5_2_detail_route,5_3_eco))
$(eval $(call eco_round,5_3_eco,5_4_eco))
# The third round is for what the second's route leaves inside the repair
# margins. With nothing to repair it changes no net and does not route.
$(eval $(call eco_round,5_4_eco,5_5_eco))
$(FLOW)/5_5_eco.spef: $(FLOW)/5_5_eco.odb ;
$(eval $(call stage,6_final,final,$(FLOW)/5_5_eco.odb $(FLOW)/5_5_eco.def))
$(FLOW)/6_final.def $(FLOW)/6_final.v: $(FLOW)/6_final.odb ;

# GDS on the seven-layer map, from the final DEF and the kit's cell GDS
$(eval $(call stamp,gds,scripts/stream_gds.py $(FLOW)/6_final.odb))
$(FLOW)/6_final.gds: $(STAMPS)/gds.sha256
	$(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM) $(FLOW)/6_final.def $@ > $(LOGS)/6_gds.log

# hand-off views
VIEWS := build/views
VIEW_CHECKS := build/checks
$(eval $(call stamp,views,flow/views.tcl flow/view_libs.tcl scripts/pin_order.tcl \
    flow/constraints/ifu_func.sdc flow/constraints/ifu_shift.sdc $(FINAL)/6_final.odb))
# one session a corner, side by side
$(VIEWS)/.built: $(STAMPS)/views.sha256 $(FINAL)/6_final.gds
	@mkdir -p $(VIEWS) $(LOGS)
	pids=""; \
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/views.tcl > /dev/null & \
	    pids="$$pids $$!"; \
	done; \
	VIEW_CORNER=typical VIEW_MODE=shift $(OPENROAD) -log $(LOGS)/views_shift.log flow/views.tcl > /dev/null & \
	pids="$$pids $$!"; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { echo "FAIL a view session stopped (build/flow/logs/views_*.log)" >&2; exit 1; }
	$(OPENROAD) -log $(LOGS)/pin_order.log scripts/pin_order.tcl
	cp $(FINAL)/6_final.gds $(VIEWS)/ifu.gds
	touch $@

# pin order against doc/pins
# The views stop when the database gives another pin order than the one the
# neighbours' floorplans use. When the pins move on purpose, copy the new
# files to doc/pins.
pin_order_diff = diff -r $(1) $(VIEWS)/pins > $(VIEW_CHECKS)/pins.diff
views:
	@mkdir -p $(VIEW_CHECKS)
	@$(call pin_order_diff,doc/pins) || { \
	    echo "FAIL pin order: $(VIEWS)/pins differs from doc/pins ($(VIEW_CHECKS)/pins.diff)" >&2; \
	    head -20 $(VIEW_CHECKS)/pins.diff >&2; exit 1; }
	@echo "pin order: $(VIEWS)/pins matches doc/pins"

# the views' own checks, each run even when one before it fails
.PHONY: check-views check-views-bad
check-views: $(VIEWS)/.built
	@mkdir -p $(LOGS)
	status=0; \
	for mode in func shift; do \
	    SDC_MODE=$$mode $(OPENROAD) -log $(LOGS)/check_sdc_$$mode.log scripts/check_sdc.tcl || status=1; \
	done; \
	$(OPENROAD) -log $(LOGS)/check_abstract.log scripts/check_abstract.tcl || status=1; \
	for corner in slow typical fast; do \
	    MODEL_CORNER=$$corner $(OPENROAD) -log $(LOGS)/check_model_$$corner.log scripts/check_timing_model.tcl || status=1; \
	done; \
	exit $$status

# the same checks on the bad inputs of tests/cases/bad_inputs, each of which
# must fail
check-views-bad: $(VIEWS)/.built
	@mkdir -p $(LOGS) $(VIEW_CHECKS)
	tclsh tests/cases/bad_inputs/sdc_edited.tcl
	tclsh tests/cases/bad_inputs/abstract_edited.tcl
	tclsh tests/cases/bad_inputs/model_other_corner.tcl
	tclsh tests/cases/bad_inputs/model_late_only.tcl
	tclsh tests/cases/bad_inputs/model_reset_credit.tcl
	tclsh tests/cases/bad_inputs/pin_order_swapped.tcl
	status=0; \
	for bad in sourcing register; do \
	    if SDC_MODE=func SDC_FILE=$(VIEW_CHECKS)/sdc/bad/ifu_func_$$bad.sdc \
	        $(OPENROAD) -log $(LOGS)/check_sdc_$$bad.log scripts/check_sdc.tcl; then \
	        echo "FAIL ifu_func_$$bad.sdc passed" >&2; status=1; fi; \
	done; \
	for bad in m8 renamed; do \
	    if ABSTRACT_LEF=$(VIEW_CHECKS)/abstract/bad/ifu_$$bad.lef \
	        $(OPENROAD) -log $(LOGS)/check_abstract_$$bad.log scripts/check_abstract.tcl; then \
	        echo "FAIL abstract ifu_$$bad.lef passed" >&2; status=1; fi; \
	done; \
	if MODEL_CORNER=fast MODEL_LIB=$(VIEW_CHECKS)/timing_model/bad/ifu_fast.lib \
	    MODEL_OUT=$(VIEW_CHECKS)/timing_model/bad $(OPENROAD) -log $(LOGS)/check_model_bad.log scripts/check_timing_model.tcl; then \
	    echo "FAIL the slow model passed at the fast corner" >&2; status=1; fi; \
	if MODEL_CORNER=fast MODEL_LIB=$(VIEW_CHECKS)/timing_model/late_only/ifu_fast.lib \
	    MODEL_OUT=$(VIEW_CHECKS)/timing_model/late_only $(OPENROAD) -log $(LOGS)/check_model_late_only.log scripts/check_timing_model.tcl; then \
	    echo "FAIL the late-only model passed at the fast corner" >&2; status=1; \
	elif ! grep -q ' hold: ' $(LOGS)/check_model_late_only.log; then \
	    echo "FAIL the late-only model failed on no port's hold" >&2; status=1; fi; \
	if MODEL_CORNER=fast MODEL_LIB=$(VIEW_CHECKS)/timing_model/reset_credit/ifu_fast.lib \
	    MODEL_OUT=$(VIEW_CHECKS)/timing_model/reset_credit $(OPENROAD) -log $(LOGS)/check_model_reset_credit.log scripts/check_timing_model.tcl; then \
	    echo "FAIL the model with credited reset arcs passed at the fast corner" >&2; status=1; \
	elif ! grep -q ' 2 outside the tolerance' $(LOGS)/check_model_reset_credit.log \
	    || ! grep -q '^  rst_n setup: ' $(LOGS)/check_model_reset_credit.log \
	    || ! grep -q '^  axi_rst_n setup: ' $(LOGS)/check_model_reset_credit.log; then \
	    echo "FAIL the model with credited reset arcs failed on other ports than rst_n and axi_rst_n setup" >&2; status=1; fi; \
	if $(call pin_order_diff,$(VIEW_CHECKS)/pins_bad); then \
	    echo "FAIL the swapped pin order matched" >&2; status=1; \
	else echo "pin order: $(VIEW_CHECKS)/pins_bad differs from $(VIEWS)/pins"; cat $(VIEW_CHECKS)/pins.diff; fi; \
	exit $$status

# checks that CI runs on the placed database
check-flow: $(FLOW)/3_3_place.odb
	$(OPENROAD) -log $(LOGS)/check_placed.log scripts/check_placed.tcl
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# static drop at typical with default activity, an estimate until the
# workload gives its own
ir-estimate: $(FLOW)/3_3_place.odb
	$(OPENROAD) -log $(LOGS)/ir_estimate.log scripts/ir_estimate.tcl

clean-flow:
	rm -rf $(PLATFORM) $(FLOW)/orfs $(STAMPS) $(LOGS) $(FLOW)/1_synth.v $(FLOW)/*.odb

# what CI runs: the function checks, the flow through global placement with
# its own checks, and the early sign-off run on the placed database
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-early model picture

# The function checks run beside the flow, so CI waits for the longer of
# the two and not their sum.
ci:
	$(MAKE) -j2 --output-sync=recurse ci-function ci-flow
	$(MAKE) ci-early

ci-function: $(CSR_SRC)/.applied
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci-early: $(FLOW)/3_3_place.odb
	signoff run signoff/ifu.toml --early $(FLOW)/3_3_place.odb --out $(SIGNOFF_OUT)/early

# own checks: scan shift, four-state reset and bound-check simulations
include scripts/own_checks.mk

# clock insertion of both trees, and the floorplan, utilization and SLVT
# checks again on the routed database
.PHONY: check-clocks check-final signoff

check-clocks: $(FINAL)/6_final.odb
	CHECK_DB=$(FINAL)/6_final.odb $(OPENROAD) -log $(LOGS)/check_clocks.log scripts/check_clocks.tcl

# port registers inside their clock windows when the clock-tree stage ends,
# at SS and TT, and the same check on a tree with the fill registers made
# late, which must fail
.PHONY: check-port-clocks check-port-clocks-bad

check-port-clocks: $(FLOW)/4_1_cts.odb
	status=0; \
	for corner in slow typical; do \
	    CHECK_CORNER=$$corner $(OPENROAD) -log $(LOGS)/check_port_clocks_$$corner.log scripts/check_port_clocks.tcl || status=1; \
	done; \
	exit $$status

check-port-clocks-bad: $(FLOW)/4_1_cts.odb
	$(OPENROAD) -log $(LOGS)/port_window_fill_late.log tests/cases/bad_inputs/port_window_fill_late.tcl
	if CHECK_CORNER=slow CHECK_DB=build/checks/port_clocks/fill_late.odb \
	    $(OPENROAD) -log $(LOGS)/check_port_clocks_bad.log scripts/check_port_clocks.tcl; then \
	    echo "FAIL the tree with late fill registers passed" >&2; exit 1; fi

check-final: $(FINAL)/6_final.odb
	PLACED_DB=$(FINAL)/6_final.odb $(OPENROAD) -log $(LOGS)/check_final.log scripts/check_floorplan.tcl

# the whole sign-off from a clean checkout: every stage to GDS and the views,
# then the command in full beside the own checks, each run to its end even
# when another fails (SIGNOFF_ARGS=--record writes runs/signoff.csv)
.PHONY: signoff-full check-scan-final

signoff: $(FINAL)/6_final.gds views
	$(MAKE) -k -j7 --output-sync=recurse signoff-full check-scan-final check-reset-x check-clocks \
	    check-port-clocks check-final check-internal check-views \
	    RESET_X_NETLIST=$(CSR_ECO)/1_synth.v INTERNAL_RTL=$(CSR_SRC)/rtl INTERNAL_CHECKS=$(CSR_SRC)/tb/internal \
	    INTERNAL_DESIGN=eco/csr/design.json

signoff-full: $(CSR_ECO)/1_synth_eco.v
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS)

check-scan-final:
	$(MAKE) check-scan NETLIST=$(FINAL)/6_final.v

# the release bars on the signed-off database, after make signoff
.PHONY: release
release: $(CSR_ECO)/1_synth_eco.v
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

# worst setup and hold path through each cell that the ECOs added, at each
# corner on the sign-off run's own parasitics, after make signoff
# (build/csr_eco/paths_<corner>.tsv)
.PHONY: eco-paths
eco-paths: $(FINAL)/6_final.odb
	for pair in slow:SS typical:TT fast:FF; do \
	    EP_CORNER=$${pair%%:*} EP_SPEF=$(SIGNOFF_OUT)/full/parasitics/$${pair##*:}.spef \
	    EP_OUT=$(FINAL)/paths_$${pair%%:*}.tsv \
	    $(OPENROAD) -log $(LOGS)/eco_paths_$${pair%%:*}.log scripts/eco_paths.tcl > /dev/null || exit 1; \
	done

# protocol models, outside CI
model:
	$(MAKE) -C model

# layout picture for the documents
picture: $(FINAL)/6_final.def
	$(PYTHON_EXE) scripts/layout_image.py $(PLATFORM) $(FINAL)/6_final.def doc/images/routed.png 1200

# feed points, straps and drop of the routed database for the integration
# notes, from the sign-off run named by GRID_RUN (make grid-table GRID_RUN=S4)
.PHONY: grid-table

grid-table:
	@test -n "$(GRID_RUN)" || { echo "FAIL name the sign-off run that wrote $(SIGNOFF_OUT)/full: make grid-table GRID_RUN=..." >&2; exit 1; }
	openroad -python -no_init -exit scripts/grid_table.py --run $(GRID_RUN) $(FINAL)/6_final.odb $(SIGNOFF_OUT)/full doc/grid_feeds.rst

# release 1.2: an ECO on release 1.1's routed database
# rtl/, tb/ and every stage through 6_final stay as release 1.1 built them.
# The change to the RTL and the testbench is a patch in eco/, applied to a
# copy in build/eco/src. The change list goes onto 5_5_eco, whose database,
# DEF and SPEF the final stage turns into 6_final unchanged, once 6_final is
# shown to be release 1.1's own.

.PHONY: eco-src eco-synth eco eco-changes eco-start

eco-src: $(ECO_SRC)/.applied
eco-synth: $(ECO)/1_synth.v
eco: $(ECO)/6_final.odb

$(eval $(call stamp,eco_src,$(RTL) $(wildcard tb/*.sv tb/*/*.sv) tests/cases/model_counterexamples.txt $(ECO_PATCHES)))
$(ECO_SRC)/.applied: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC) -p1 < $$patch || { echo "FAIL $$patch does not apply" >&2; exit 1; }; \
	done
	touch $@

# synthesis of the new RTL, for the change list and for equivalence
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
$(eval $(call stamp,eco_synth,$(RTL) eco/ifu_miss.patch flow/config.mk flow/synth.tcl \
    flow/constraints/ifu_func.sdc $(STAMPS)/platform.sha256))
$(ECO)/1_synth.v: $(STAMPS)/eco_synth.sha256 $(ECO_SRC)/.applied $(PLATFORM)/.built
	rm -rf $(ECO)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk IFU_ROOT=$(CURDIR) \
	    WORK_HOME=$(CURDIR)/$(ECO)/orfs NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(ECO_RTL))" \
	    DONT_USE_CELLS="$(DONT_USE)" synth
	cp $(ECO)/orfs/results/asap7/ifu/base/1_2_yosys.v $@

# the start: release 1.1's final database, byte for byte
# A 6_final that differs was never signed off, so the ECO does not start.
eco-start: $(FLOW)/6_final.odb
	@sha256sum -c eco/release_1_1.sha256 || { echo "FAIL $(FLOW)/6_final.odb is not release 1.1's" >&2; exit 1; }

# The change list is generated from the routed netlist and the new RTL's
# synthesis, and the committed copy must be what the script writes.
# It also writes release 1.1's synthesized netlist with the same change, which
# sign-off's equivalence compares the layout with.
eco-changes: $(FLOW)/6_final.odb $(ECO)/1_synth.v
	$(PYTHON_EXE) scripts/eco_changes.py $(PLATFORM)/lib/NLDM $(FLOW)/6_final.v $(FLOW)/5_5_eco.def \
	    $(ECO)/1_synth.v $(ECO)/ifu_miss_changes.tcl $(FLOW)/1_synth.v $(ECO)/1_synth_eco.v
	@diff eco/ifu_miss_changes.tcl $(ECO)/ifu_miss_changes.tcl || { \
	    echo "FAIL eco/ifu_miss_changes.tcl is not what scripts/eco_changes.py writes" >&2; exit 1; }

$(ECO)/1_synth_eco.v: $(ECO)/1_synth.v $(FLOW)/6_final.odb
	$(MAKE) eco-changes

# the round, and its route again after DRT-1231 in a session of its own
$(eval $(call stamp,eco,flow/frozen_eco.tcl $(STAGE_INPUTS) flow/hold.tcl eco/ifu_miss_changes.tcl \
    $(FLOW)/5_5_eco.odb $(FLOW)/5_5_eco.spef))
$(ECO)/6_final.odb: $(STAMPS)/eco.sha256
	$(MAKE) eco-start eco-changes
	@mkdir -p $(LOGS)
	rm -f $@ $(ECO)/route_try*.odb
	$(OPENROAD) -log $(LOGS)/eco.log flow/frozen_eco.tcl
	for try in 2 3; do \
	    test -f $(ECO)/route_try$$try.odb || break; \
	    ECO_ROUTE_TRY=$$try $(OPENROAD) -log $(LOGS)/eco_try$$try.log flow/frozen_eco.tcl || exit 1; \
	done
	test -f $@ || { echo "FAIL the ECO wrote no database" >&2; exit 1; }
$(ECO)/6_final.def $(ECO)/6_final.v: $(ECO)/6_final.odb ;

# the ECO's checks on bad inputs, each of which must fail: the start check on
# another database, and the change list against release 1.1's own RTL
.PHONY: check-eco-bad
check-eco-bad: $(FLOW)/6_final.odb
	@mkdir -p build/checks/eco
	sed 's|build/flow/6_final.odb|build/flow/5_5_eco.odb|' eco/release_1_1.sha256 > build/checks/eco/other_start.sha256
	if sha256sum -c build/checks/eco/other_start.sha256; then \
	    echo "FAIL another database passed as release 1.1's" >&2; exit 1; fi
	if $(PYTHON_EXE) scripts/eco_changes.py $(PLATFORM)/lib/NLDM $(FLOW)/6_final.v $(FLOW)/5_5_eco.def \
	    $(FLOW)/1_synth.v build/checks/eco/old_rtl_changes.tcl; then \
	    echo "FAIL the change list matched release 1.1's own RTL" >&2; exit 1; fi

$(eval $(call stamp,eco_gds,scripts/stream_gds.py $(ECO)/6_final.odb))
$(ECO)/6_final.gds: $(STAMPS)/eco_gds.sha256
	$(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM) $(ECO)/6_final.def $@ > $(LOGS)/eco_gds.log
$(ECO)/6_final.spef: $(ECO)/6_final.odb ;

# release 1.3: an ECO on release 1.2's routed database
# Every input of release 1.2's database stays as it was, flow/frozen_eco.tcl
# and eco/*.patch among them. The change to the RTL and the testbench is a
# patch in eco/csr, applied to a copy of release 1.2's sources in
# build/csr_eco/src, and the change list goes onto release 1.2's 6_final.

.PHONY: csr-src csr-synth csr-eco csr-changes csr-start check-csr-eco-bad

csr-src: $(CSR_SRC)/.applied
csr-synth: $(CSR_ECO)/1_synth.v
csr-eco: $(CSR_ECO)/6_final.odb

$(eval $(call stamp,csr_src,$(STAMPS)/eco_src.sha256 $(CSR_PATCHES)))
$(CSR_SRC)/.applied: $(STAMPS)/csr_src.sha256 $(ECO_SRC)/.applied
	rm -rf $(CSR_SRC)
	mkdir -p $(CSR_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(CSR_SRC)/
	for patch in $(CSR_PATCHES); do \
	    patch -s -d $(CSR_SRC) -p1 < $$patch || { echo "FAIL $$patch does not apply" >&2; exit 1; }; \
	done
	touch $@

# synthesis of the new RTL, for the change list and for equivalence
CSR_RTL := $(addprefix $(CSR_SRC)/,$(RTL))
$(eval $(call stamp,csr_synth,$(RTL) $(ECO_PATCHES) $(CSR_PATCHES) flow/config.mk flow/synth.tcl \
    flow/constraints/ifu_func.sdc $(STAMPS)/platform.sha256))
$(CSR_ECO)/1_synth.v: $(STAMPS)/csr_synth.sha256 $(CSR_SRC)/.applied $(PLATFORM)/.built
	rm -rf $(CSR_ECO)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk IFU_ROOT=$(CURDIR) \
	    WORK_HOME=$(CURDIR)/$(CSR_ECO)/orfs NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(CSR_RTL))" \
	    DONT_USE_CELLS="$(DONT_USE)" synth
	cp $(CSR_ECO)/orfs/results/asap7/ifu/base/1_2_yosys.v $@

# the start: release 1.2's final database, byte for byte
csr-start: $(ECO)/6_final.odb
	@sha256sum -c eco/csr/release_1_2.sha256 || { echo "FAIL $(ECO)/6_final.odb is not release 1.2's" >&2; exit 1; }

# The change list is generated from release 1.2's routed netlist and the new
# RTL's synthesis, and the committed copy must be what the script writes. It
# also writes release 1.2's netlist for equivalence (build/eco/1_synth_eco.v)
# with the same change.
csr-changes: $(ECO)/6_final.odb $(CSR_ECO)/1_synth.v $(ECO)/1_synth_eco.v
	$(PYTHON_EXE) scripts/eco_csr_changes.py $(PLATFORM)/lib/NLDM $(ECO)/6_final.v $(ECO)/6_final.def \
	    $(CSR_ECO)/1_synth.v $(CSR_ECO)/ifu_csr_changes.tcl $(ECO)/1_synth_eco.v $(CSR_ECO)/1_synth_eco.v
	@diff eco/csr/ifu_csr_changes.tcl $(CSR_ECO)/ifu_csr_changes.tcl || { \
	    echo "FAIL eco/csr/ifu_csr_changes.tcl is not what scripts/eco_csr_changes.py writes" >&2; exit 1; }

$(CSR_ECO)/1_synth_eco.v: $(CSR_ECO)/1_synth.v $(ECO)/6_final.odb $(ECO)/1_synth_eco.v
	$(MAKE) csr-changes

# the round, and its route again after DRT-1231 in a session of its own
$(eval $(call stamp,csr_eco,flow/csr_eco.tcl $(STAGE_INPUTS) flow/hold.tcl eco/csr/ifu_csr_changes.tcl \
    $(ECO)/6_final.odb $(ECO)/6_final.spef))
$(CSR_ECO)/6_final.odb: $(STAMPS)/csr_eco.sha256
	$(MAKE) csr-start csr-changes
	@mkdir -p $(LOGS)
	rm -f $@ $(CSR_ECO)/route_try*.odb
	$(OPENROAD) -log $(LOGS)/csr_eco.log flow/csr_eco.tcl
	for try in 2 3; do \
	    test -f $(CSR_ECO)/route_try$$try.odb || break; \
	    ECO_ROUTE_TRY=$$try $(OPENROAD) -log $(LOGS)/csr_eco_try$$try.log flow/csr_eco.tcl || exit 1; \
	done
	test -f $@ || { echo "FAIL the ECO wrote no database" >&2; exit 1; }
$(CSR_ECO)/6_final.def $(CSR_ECO)/6_final.v: $(CSR_ECO)/6_final.odb ;

$(eval $(call stamp,csr_gds,scripts/stream_gds.py $(CSR_ECO)/6_final.odb))
$(CSR_ECO)/6_final.gds: $(STAMPS)/csr_gds.sha256
	$(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM) $(CSR_ECO)/6_final.def $@ > $(LOGS)/csr_gds.log

# the ECO's checks on bad inputs, each of which must fail: the start check on
# another database, the change list against release 1.2's own RTL, and the
# bench's control-reset case with the bound checks on release 1.2's RTL
check-csr-eco-bad: $(ECO)/6_final.odb $(ECO)/1_synth.v $(CSR_SRC)/.applied
	@mkdir -p build/checks/csr_eco
	sed 's|build/eco/6_final.odb|build/flow/6_final.odb|' eco/csr/release_1_2.sha256 > build/checks/csr_eco/other_start.sha256
	if sha256sum -c build/checks/csr_eco/other_start.sha256; then \
	    echo "FAIL another database passed as release 1.2's" >&2; exit 1; fi
	if $(PYTHON_EXE) scripts/eco_csr_changes.py $(PLATFORM)/lib/NLDM $(ECO)/6_final.v $(ECO)/6_final.def \
	    $(ECO)/1_synth.v build/checks/csr_eco/old_rtl_changes.tcl; then \
	    echo "FAIL the change list matched release 1.2's own RTL" >&2; exit 1; fi
	if $(PYTHON_EXE) scripts/check_internal.py --rtl $(ECO_SRC)/rtl --checks $(CSR_SRC)/tb/internal \
	    --design eco/csr/design.json --run "+test=review +case=R6 +verilator+error+limit+100" \
	    --out build/checks/csr_eco/internal_old_rtl; then \
	    echo "FAIL the control-reset case passed on release 1.2's RTL" >&2; exit 1; fi
	grep -q 'cmd_toggle went from' build/checks/csr_eco/internal_old_rtl/run.*.log || { \
	    echo "FAIL the bound check saw no toggle change in a control-reset edge on release 1.2's RTL" >&2; exit 1; }
	grep -q 'R6: STATUS .* after axi_rst_n alone with every toggle at 1' build/checks/csr_eco/internal_old_rtl/run.*.log || { \
	    echo "FAIL the bench saw no command fire in a control reset on release 1.2's RTL" >&2; exit 1; }
