# Netlist simulations of each placed or routed level: the scan shift through
# every chain (Verilator, two states) and the reset check (poppy, four states)

SIM_STAGE ?= 7_place_detail
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_BUILD = build/sim/$(SIM_STAGE)

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_LIBERTY := $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_KIT_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Cell models for two-state simulation, from the Liberty, which has no clock gate
SIM_CELLS := build/sim/cells.v
SIM_TWO_STATE_MODELS := $(SIM_CELLS) tb/sim_models/sg13g2_slgcp_1.v $(SIM_SRAM_MODELS)

$(SIM_CELLS): $(SIM_LIBERTY)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Netlists from the level's DEF; the top reads the partition's abstract
SIM_NETLIST = $(SIM_BUILD)/$(1)/netlist.v
SIM_PART_LEF ?= build/upam_part/upam_part.lef
SIM_LEF_upam_top = $(SIM_PART_LEF)
SIM_NETLISTS_upam_part = $(call SIM_NETLIST,upam_part)
SIM_NETLISTS_upam_top = $(call SIM_NETLIST,upam_top) $(call SIM_NETLIST,upam_part)
SIM_DEFINES_upam_top := -DLEVEL_TOP
SCAN_CHAINS_upam_part := 4
SCAN_CHAINS_upam_top := 24

define sim_netlist_rule
$(call SIM_NETLIST,$(1)): build/$(1)/$(SIM_STAGE).def $(SIM_LEF_$(1)) scripts/scan_shift/write_netlist.tcl
	mkdir -p $$(@D)
	DEF=$$< NETLIST=$$@ EXTRA_LEF="$(SIM_LEF_$(1))" openroad -exit -no_init -no_splash -threads $(SIM_THREADS) \
	    scripts/scan_shift/write_netlist.tcl > $$(@D)/netlist.log 2>&1 || { tail -n 20 $$(@D)/netlist.log; exit 1; }
endef

$(foreach level,upam_part upam_top,$(eval $(call sim_netlist_rule,$(level))))

# Scan shift: trace, build and run; $(1) folder, $(2) top module, $(3) netlists.
# A chain that the trace can't follow is still simulated for the others and
# fails in the harness.
scan_shift_check = ( \
    status=0; \
    $(PYTHON) scripts/scan_shift/trace_chains.py --top $(2) --chains $(1)/chains.txt $(3) > $(1)/trace.log 2>&1 || status=1; \
    cat $(1)/trace.log; \
    $(1)/scan_obj/scan_shift +chains=$(1)/chains.txt +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
        > $(1)/shift.log 2>&1 || status=1; \
    grep "^scan shift\|^SCAN SHIFT" $(1)/shift.log || true; \
    grep -q "^SCAN SHIFT PASS" $(1)/shift.log || status=1; \
    exit $$status )

# $(1) folder, $(2) netlists, $(3) defines, $(4) chains
define scan_shift_build
$(1)/scan_obj/scan_shift: $(2) $(SIM_CELLS) scripts/scan_shift/scan_shift_tb.sv
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique -DFUNCTIONAL -DSCAN_CHAINS=$(4) $(3) \
	    --top-module scan_shift_tb -Mdir $(1)/scan_obj -o scan_shift \
	    $(SIM_TWO_STATE_MODELS) $(2) scripts/scan_shift/scan_shift_tb.sv > $(1)/scan_build.log 2>&1 \
	    || { tail -n 30 $(1)/scan_build.log; exit 1; }
endef

# Reset check in four states from X; $(1) folder, $(2) netlists, $(3) defines
reset_x_check = ( \
    status=0; \
    mkdir -p $(1); \
    poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -DFUNCTIONAL $(3) --top reset_x_tb \
        $(SIM_KIT_MODELS) $(SIM_SRAM_MODELS) $(2) scripts/reset_x/reset_x_tb.sv > $(1)/reset_x.log 2>&1 || status=1; \
    grep "^reset x\|^RESET X" $(1)/reset_x.log || true; \
    grep -q "^RESET X PASS" $(1)/reset_x.log || status=1; \
    exit $$status )

.PHONY: netlist-checks scan-shift reset-x netlist-checks-cases
netlist-checks: scan-shift reset-x
scan-shift: scan-shift-upam_part scan-shift-upam_top
reset-x: reset-x-upam_part reset-x-upam_top

define level_checks
$(call scan_shift_build,$(SIM_BUILD)/$(1),$(SIM_NETLISTS_$(1)),$(SIM_DEFINES_$(1)),$(SCAN_CHAINS_$(1)))

.PHONY: scan-shift-$(1) reset-x-$(1)
scan-shift-$(1): $(SIM_BUILD)/$(1)/scan_obj/scan_shift
	@$$(call scan_shift_check,$(SIM_BUILD)/$(1),$(1),$(SIM_NETLISTS_$(1)))

reset-x-$(1): $(SIM_NETLISTS_$(1))
	@$$(call reset_x_check,$(SIM_BUILD)/$(1),$(SIM_NETLISTS_$(1)),$(SIM_DEFINES_$(1)))
endef

$(foreach level,upam_part upam_top,$(eval $(call level_checks,$(level))))

# Faulty netlists that each check must fail, made from the partition's and
# the top's by the generators in tests/cases
SIM_CASES = $(SIM_BUILD)/cases
SCAN_CASES := scd_rewired sce_low
RESET_CASES := upam_part upam_top
RESET_CASE_PORT_upam_part := status_out[0]
RESET_CASE_PORT_upam_top := map_valid

define scan_case_rules
$(SIM_CASES)/scan_shift/$(1)/netlist.v: $(call SIM_NETLIST,upam_part) tests/cases/scan_shift/break_netlist.py
	mkdir -p $$(@D)
	$(PYTHON) tests/cases/scan_shift/break_netlist.py $(1) $$< $$@

$(call scan_shift_build,$(SIM_CASES)/scan_shift/$(1),$(SIM_CASES)/scan_shift/$(1)/netlist.v,,4)
endef

$(foreach case,$(SCAN_CASES),$(eval $(call scan_case_rules,$(case))))

define reset_case_rule
$(SIM_CASES)/reset_x/$(1)/netlist.v: $(call SIM_NETLIST,$(1)) tests/cases/reset_x/break_netlist.py
	mkdir -p $$(@D)
	$(PYTHON) tests/cases/reset_x/break_netlist.py "$(RESET_CASE_PORT_$(1))" $$< $$@
endef

$(foreach level,$(RESET_CASES),$(eval $(call reset_case_rule,$(level))))

RESET_CASE_NETLISTS_upam_part = $(SIM_CASES)/reset_x/upam_part/netlist.v
RESET_CASE_NETLISTS_upam_top = $(SIM_CASES)/reset_x/upam_top/netlist.v $(call SIM_NETLIST,upam_part)

# Each case passes when its check fails, and on the fault that it carries
netlist-checks-cases: $(SCAN_CASES:%=$(SIM_CASES)/scan_shift/%/scan_obj/scan_shift) \
        $(RESET_CASES:%=$(SIM_CASES)/reset_x/%/netlist.v) $(call SIM_NETLIST,upam_part)
	@failed=0; \
	for case in $(SCAN_CASES); do \
	    folder=$(SIM_CASES)/scan_shift/$$case; \
	    if $(call scan_shift_check,$$folder,upam_part,$$folder/netlist.v) > $$folder/case.log 2>&1; then \
	        echo "scan shift case $$case: the check passed a faulty netlist"; \
	        failed=1; \
	    elif grep -q "chain [0-9]*: .*FAIL" $$folder/case.log; then \
	        echo "scan shift case $$case: failed as it should"; \
	        grep "FAIL" $$folder/case.log; \
	    else \
	        echo "scan shift case $$case: failed without a chain failure ($$folder/case.log)"; \
	        failed=1; \
	    fi; \
	done; \
	for level in $(RESET_CASES); do \
	    folder=$(SIM_CASES)/reset_x/$$level; \
	    if [ $$level = upam_top ]; then \
	        netlists="$(RESET_CASE_NETLISTS_upam_top)"; \
	        defines="$(SIM_DEFINES_upam_top)"; \
	    else \
	        netlists="$(RESET_CASE_NETLISTS_upam_part)"; \
	        defines=""; \
	    fi; \
	    if $(call reset_x_check,$$folder,$$netlists,$$defines) > $$folder/case.log 2>&1; then \
	        echo "reset case $$level: the check passed a faulty netlist"; \
	        failed=1; \
	    elif grep -q "^reset x: FAIL" $$folder/case.log; then \
	        echo "reset case $$level: failed as it should"; \
	        grep "FAIL" $$folder/case.log; \
	    else \
	        echo "reset case $$level: failed without an unknown output ($$folder/case.log)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
