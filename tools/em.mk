# electromigration of the supply grid and the signal nets of a stage's layout, at
# EM_SCALE times the workload's current against the kit's limits

EM_STAGE ?= $(RELEASE_STAGE)
EM_DIR ?= build/em/$(EM_STAGE)
EM_DB ?= $(FLOW_DIR)/$(EM_STAGE)/$(DESIGN).odb
EM_DEF ?= $(FLOW_DIR)/$(EM_STAGE)/$(DESIGN).def
EM_SPEF ?= $(FLOW_DIR)/$(EM_STAGE)/$(DESIGN).spef
EM_SCALE ?= 1.25
EM_CASES := narrow_strap single_cut

# The instance powers come from openroad, as for the power report, because laypnr's own
# power analysis gives 20.1 mW for the core where the report has 26.1 mW.
$(EM_DIR)/instance_power.txt: $(EM_DEF) $(EM_SPEF) $(WORKLOAD_ACTIVITY) scripts/em/activity.tcl
	@mkdir -p $(EM_DIR)
	EM_DIR=$(EM_DIR) EM_DEF=$(EM_DEF) EM_SPEF=$(EM_SPEF) EM_ACTIVITY=$(WORKLOAD_ACTIVITY) \
	EM_SCOPE=$(ACTIVITY_SCOPE) $(PIN) openroad -no_splash -threads $(THREADS) -exit scripts/em/activity.tcl \
	    > $(EM_DIR)/activity.log 2>&1 || { tail -20 $(EM_DIR)/activity.log; rm -f $@; exit 1; }

em_report: $(EM_DIR)/instance_power.txt
	EM_DIR=$(EM_DIR) EM_DB=$(EM_DB) EM_POWER=$< EM_SCALE=$(EM_SCALE) \
	    $(PIN) laypnr -no_splash -threads $(THREADS) -exit scripts/em/extract.tcl > $(EM_DIR)/extract.log 2>&1 \
	    || { tail -20 $(EM_DIR)/extract.log; exit 1; }
	python3 -B scripts/em/em_check.py $(EM_DIR) --def $(EM_DEF) --lef $(TECH_LEF) --report $(EM_DIR)/em_report.txt

# Each case of tests/checks/em is made from EM_DB, and the check must fail on it at the
# place that the case changed. It must also refuse a folder with nothing to read.
em_selftest: $(EM_DIR)/instance_power.txt
	@status=0; for case in $(EM_CASES); do \
	    dir=$(EM_DIR)/cases/$$case; mkdir -p $$dir; \
	    EM_DB=$(EM_DB) EM_CASE_DB=$$dir/$(DESIGN).odb EM_CASE_PLACE=$$dir/changed.txt \
	        $(PIN) laypnr -no_splash -exit tests/checks/em/$$case.tcl > $$dir/case.log 2>&1 \
	        || { tail -5 $$dir/case.log; exit 1; }; \
	    EM_DIR=$$dir EM_DB=$$dir/$(DESIGN).odb EM_POWER=$< EM_SCALE=$(EM_SCALE) \
	        $(PIN) laypnr -no_splash -threads $(THREADS) -exit scripts/em/extract.tcl > $$dir/extract.log 2>&1 \
	        || { tail -5 $$dir/extract.log; exit 1; }; \
	    python3 -B scripts/em/em_check.py $$dir --report $$dir/em_report.txt > /dev/null; \
	    python3 -B scripts/em/expect_fail.py $$? $$dir/em_report.txt $$dir/changed.txt || status=1; \
	done; \
	mkdir -p $(EM_DIR)/cases/empty; \
	python3 -B scripts/em/em_check.py $(EM_DIR)/cases/empty --report $(EM_DIR)/cases/empty/em_report.txt > /dev/null; \
	if [ $$? -ne 2 ]; then echo "em selftest: the check did not refuse an empty folder"; status=1; \
	else echo "em selftest: $$(grep -m1 ERROR $(EM_DIR)/cases/empty/em_report.txt)"; fi; \
	exit $$status

.PHONY: em_report em_selftest
