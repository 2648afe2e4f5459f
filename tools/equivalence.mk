# Equivalence of each level's last layout netlist with its RTL (eqcheck)

EQCHECK := eqcheck

# The last stage that continuous integration builds at each level
EQUIVALENCE_STAGE_upam_part ?= 11_finish
EQUIVALENCE_STAGE_upam_top ?= 11_finish
EQUIVALENCE_BUILD := build/lay/equivalence
EQUIVALENCE_BUDGET_S ?= 1200
EQUIVALENCE_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

equivalence_clocks_upam_part := 'clk'
equivalence_clocks_upam_top := 'clk', 'reg_clk'
equivalence_boxes_upam_top := --blackbox upam_part
equivalence_control_rule_upam_part := on
equivalence_control_rule_upam_top := off

# Job of one level, $(1). Scan shift is held off and the scan outputs are
# off both sides, since the RTL ties them low. Registers are free, so
# synthesis may merge or move them. With two clocks the control rule is off,
# since it refuses their crossings. Glitches and crossings are then left to the
# crossing check of sign-off.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIVALENCE_LIBS),'$(realpath $(lib))'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(equivalence_clocks_$(1))]
control_rule: $(equivalence_control_rule_$(1))
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIVALENCE_BUDGET_S)
report_json: 'report.json'
log_file: 'run.log'
endef
comma := ,

# Reference from the RTL, netlist of the stage, the job, then the proof in
# the folder's real path, with every input one folder below it
equivalence_prepare = $(call equivalence_prepare_from,$(1),$(2),$(filter %.v %.sv,$(RTL_$(1))),rtl/common, \
	build/$(1)/$(EQUIVALENCE_STAGE_$(1)).def,build/$(1)/synth_stages)

# The same from given sources: $(1) level, $(2) folder, $(3) RTL, $(4) include
# folder, $(5) layout DEF, $(6) synthesis stages
equivalence_prepare_from = \
	rm -rf $(2) && mkdir -p $(2)/in && \
	$(SYNTH) ref --top $(1) $(equivalence_boxes_$(1)) $(EQUIVALENCE_LIBS:%=--lib %) -I $(strip $(4)) -D UPAM_LANES=$(LANES) \
	    --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v \
	    $(3) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }; \
	LEVEL=$(1) BUILD=build/$(1) DEF=$(strip $(5)) NETLIST=$(2)/in/netlist.v \
	    openroad -exit -no_init -no_splash scripts/equivalence/netlist.tcl > $(2)/netlist.log 2>&1 \
	    || { tail -n 20 $(2)/netlist.log; exit 1; }; \
	cp -r $(strip $(6)) $(2)/in/stages

equivalence_run = \
	cd "$$(realpath $(1))" && \
	status=0 && $(TIME) -o time.txt $(EQCHECK) --config job.yaml > check.log 2>&1 || status=$$?; \
	grep "Verdict" check.log | tail -n 1; cat time.txt; \
	[ $$status -eq 0 ] || { echo "equivalence of $(1): exit $$status, only 0 passes"; exit 1; }

.PHONY: equivalence equivalence-fault
equivalence: $(LEVELS:%=equivalence-%)

equivalence-%: export EQUIVALENCE_JOB = $(call equivalence_job,$*)
equivalence-%: build/%/$$(EQUIVALENCE_STAGE_$$*).odb
	$(call equivalence_prepare,$*,$(EQUIVALENCE_BUILD)/$*)
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQUIVALENCE_BUILD)/$*/job.yaml
	$(call equivalence_run,$(EQUIVALENCE_BUILD)/$*)

# The partition's netlist with one gate changed must fail the proof
equivalence-fault: export EQUIVALENCE_JOB = $(call equivalence_job,upam_part)
equivalence-fault: build/upam_part/$(EQUIVALENCE_STAGE_upam_part).odb
	$(call equivalence_prepare,upam_part,$(EQUIVALENCE_BUILD)/fault)
	cp $(EQUIVALENCE_BUILD)/fault/in/netlist.v $(EQUIVALENCE_BUILD)/fault/netlist_unchanged.v
	sed -i -f tests/cases/layout_checks/equivalence_fault.sed $(EQUIVALENCE_BUILD)/fault/in/netlist.v
	! cmp -s $(EQUIVALENCE_BUILD)/fault/in/netlist.v $(EQUIVALENCE_BUILD)/fault/netlist_unchanged.v
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQUIVALENCE_BUILD)/fault/job.yaml
	! ( $(call equivalence_run,$(EQUIVALENCE_BUILD)/fault) )
	grep -q "NOT-EQUIVALENT (exit 1)" $(EQUIVALENCE_BUILD)/fault/check.log

