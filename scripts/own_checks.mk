# included anywhere in the Makefile, this leaves its default goal alone
previous_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
CHECK_KIT ?= $(FLOW_HOME)/platforms/asap7
CHECKS := build/checks
CHECK_TIMEOUT := 900

# scan shift on the routed netlist unless told otherwise
NETLIST ?= build/flow/6_final.v
SCAN_OUT := $(CHECKS)/scan

# the four-state reset run is on the synthesized netlist, because Icarus
# cannot elaborate the RTL's variable selects of packed net arrays (ifu_miss)
RESET_X_NETLIST ?= build/flow/1_synth.v
RESET_X_OUT := $(CHECKS)/reset_x

.PHONY: check-scan check-reset-x checks-always

# netlist stamps
# A stamp holds the netlist's path and hash, so another netlist or a new
# one rebuilds the testbench even when its date is older.
define netlist_stamp
$(1): checks-always
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "FAIL missing netlist $(2)" >&2; exit 1; }
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call netlist_stamp,$(SCAN_OUT)/netlist.sha256,$(NETLIST)))
$(eval $(call netlist_stamp,$(RESET_X_OUT)/netlist.sha256,$(RESET_X_NETLIST)))

# cell models by threshold voltage
# The kit has Verilog for the RVT cells only, so each view is the same text
# under the other suffix. Registers and clock gates come from tb/scan/asap7_registers.v.
CELL_TEXT := $(addprefix $(CHECK_KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) tb/scan/asap7_registers.v
CELL_MODELS := $(foreach vt,L R SL,$(CHECKS)/cells/asap7_$(vt).v)
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv

# check-scan-final builds these in a make of its own beside the other checks,
# so each writer keeps its own temporary file.
$(CHECKS)/cells/asap7_%.v: $(CELL_TEXT)
	@mkdir -p $(@D)
	cat $(CELL_TEXT) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.$$$$.new && \
	    mv $@.$$$$.new $@

# scan shift
CHAIN_LEFS := $(addprefix $(CHECK_KIT)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)

$(SCAN_OUT)/chains.svh: $(SCAN_OUT)/netlist.sha256 scripts/scan_chains.py
	rm -f $@
	$(PYTHON_EXE) scripts/scan_chains.py $(NETLIST) --lef $(CHAIN_LEFS) --header $@ \
	    --order $(SCAN_OUT)/chains.txt > $(SCAN_OUT)/chains.log; status=$$?; cat $(SCAN_OUT)/chains.log; exit $$status

# Verilator's C++ is built at -O0, which cuts the build from about three
# minutes to one and still shifts in under a second. Two drivers on one net
# are an error, because a two-state simulator would quietly pick one.
$(SCAN_OUT)/obj/Vscan_tb: $(SCAN_OUT)/chains.svh tb/scan/scan_tb.sv $(CELL_MODELS) $(MACRO_MODELS)
	rm -rf $(SCAN_OUT)/obj
	verilator --binary --timing -j 4 --Mdir $(SCAN_OUT)/obj \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Werror-MULTIDRIVEN \
	    --top-module scan_tb -I$(SCAN_OUT) tb/scan/scan_tb.sv $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	    > $(SCAN_OUT)/verilate.log 2>&1 || { grep -A3 '%Error' $(SCAN_OUT)/verilate.log | head -40; exit 1; }

check-scan: $(SCAN_OUT)/obj/Vscan_tb
	timeout $(CHECK_TIMEOUT) $< > $(SCAN_OUT)/shift.log 2>&1; status=$$?; cat $(SCAN_OUT)/shift.log; exit $$status

# four-state reset
RESET_X_STAMP := $(if $(filter build/flow/1_synth.v,$(RESET_X_NETLIST)),build/flow/stamps/synth.sha256,$(if \
    $(filter build/eco/1_synth.v,$(RESET_X_NETLIST)),build/flow/stamps/eco_synth.sha256,$(if \
    $(filter build/csr_eco/1_synth.v,$(RESET_X_NETLIST)),build/flow/stamps/csr_synth.sha256)))

$(RESET_X_OUT)/reset_x_tb.vvp: $(RESET_X_OUT)/netlist.sha256 tb/reset_x/reset_x_tb.sv rtl/ifu_pkg.sv $(CELL_MODELS) $(MACRO_MODELS)
	iverilog -g2012 -o $@ -s reset_x_tb rtl/ifu_pkg.sv tb/reset_x/reset_x_tb.sv $(RESET_X_NETLIST) \
	    $(CELL_MODELS) $(MACRO_MODELS)

# the synthesized netlist must come from the RTL as it stands
check-reset-x: $(RESET_X_OUT)/reset_x_tb.vvp
	@if [ -n "$(RESET_X_STAMP)" ] && ! sha256sum --quiet -c $(RESET_X_STAMP) > /dev/null 2>&1; then \
	    echo "FAIL $(RESET_X_NETLIST) is older than its sources (make synth)"; exit 1; fi
	timeout $(CHECK_TIMEOUT) vvp -n $< > $(RESET_X_OUT)/reset_x.log 2>&1; status=$$?; cat $(RESET_X_OUT)/reset_x.log; exit $$status

# bound checks inside the design, on the RTL or on INTERNAL_RTL, with the
# bench that INTERNAL_DESIGN names
INTERNAL_RTL ?= rtl
INTERNAL_DESIGN ?= design.json
INTERNAL_CHECKS ?= tb/internal
.PHONY: check-internal

check-internal:
	$(PYTHON_EXE) scripts/check_internal.py --rtl $(INTERNAL_RTL) --design $(INTERNAL_DESIGN) --checks $(INTERNAL_CHECKS) \
	    --out $(CHECKS)/internal$(if $(filter rtl,$(INTERNAL_RTL)),,_$(subst /,_,$(INTERNAL_RTL)))

.DEFAULT_GOAL := $(previous_goal)
