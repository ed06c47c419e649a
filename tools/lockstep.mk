# LOCKSTEP OF RELEASES 1.4 AND 1.5
# Every run of release 1.5's bench list runs twice on the same bench, first on release 1.4's
# RTL, whose ports are written to a trace, then on release 1.5's, whose ports are held to the
# trace in every time step with a clock edge or input change, up to the first difference.
# Both are built flat, so that the random power-up of a register is the same in both.
LOCKSTEP_DIR := $(LP_WORK)/lockstep
LOCKSTEP_REFERENCE_DESIGN := $(DERIV_DESIGN)
LOCKSTEP_NEW_DESIGN ?= $(LP_DESIGN)
LOCKSTEP_PROBE := tests/system/lockstep_probe.sv
LOCKSTEP_PERIOD_NS := 0.8889
LOCKSTEP_JOBS := 4

# RTL of $(1) with the bench of $(2) and the probe, built into folder $(3). The file lists
# are read when the step runs, since the self-test writes its design.json in the same recipe.
define lockstep_build
	rm -rf $(3)
	mkdir -p $(3)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] \
	  + json.load(open(sys.argv[2]))["bench"]["files"]))' $(1) $(2) > $(3)/files.f
	verilator --binary --timing -Wno-fatal --flatten -j 4 --top-module flow_counter_tb -Mdir $(3)/obj \
	  -f $(3)/files.f $(LOCKSTEP_PROBE) > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
endef

.PHONY: lp-lockstep-build lp-lockstep lp-lockstep-selftest

lp-lockstep-build: $(LOCKSTEP_REFERENCE_DESIGN) $(LOCKSTEP_NEW_DESIGN)
	$(call lockstep_build,$(LOCKSTEP_REFERENCE_DESIGN),$(LOCKSTEP_NEW_DESIGN),$(LOCKSTEP_DIR)/release_1_4)
	$(call lockstep_build,$(LOCKSTEP_NEW_DESIGN),$(LOCKSTEP_NEW_DESIGN),$(LOCKSTEP_DIR)/release_1_5)

lp-lockstep: lp-lockstep-build
	rm -rf $(LOCKSTEP_DIR)/runs
	python3 scripts/lockstep_runs.py --reference-design $(LOCKSTEP_REFERENCE_DESIGN) --design $(LOCKSTEP_NEW_DESIGN) \
	  --reference-binary $(LOCKSTEP_DIR)/release_1_4/obj/Vflow_counter_tb \
	  --binary $(LOCKSTEP_DIR)/release_1_5/obj/Vflow_counter_tb --probe $(LOCKSTEP_PROBE) \
	  --out $(LOCKSTEP_DIR)/runs --period-ns $(LOCKSTEP_PERIOD_NS) --jobs $(LOCKSTEP_JOBS) \
	  | tee $(LOCKSTEP_DIR)/summary.txt

# SEEN TO FAIL
# Release 1.5 with record_tvalid registered once more on clk_dma must stop the config run at
# its first record.
LOCKSTEP_SELFTEST_DIR := $(LOCKSTEP_DIR)/selftest
LOCKSTEP_SELFTEST_PORT := record_tvalid
LOCKSTEP_SELFTEST_CLOCK := clk_dma
LOCKSTEP_SELFTEST_RUN := test=config

lp-lockstep-selftest: lp-lockstep-build
	rm -rf $(LOCKSTEP_SELFTEST_DIR)
	python3 scripts/lockstep_delay.py $(LOCKSTEP_NEW_DESIGN) --port $(LOCKSTEP_SELFTEST_PORT) \
	  --clock $(LOCKSTEP_SELFTEST_CLOCK) --out $(LOCKSTEP_SELFTEST_DIR)/source
	$(call lockstep_build,$(LOCKSTEP_SELFTEST_DIR)/source/design.json,$(LOCKSTEP_NEW_DESIGN),$(LOCKSTEP_SELFTEST_DIR)/delayed)
	python3 scripts/lockstep_runs.py --reference-design $(LOCKSTEP_REFERENCE_DESIGN) \
	  --design $(LOCKSTEP_SELFTEST_DIR)/source/design.json \
	  --reference-binary $(LOCKSTEP_DIR)/release_1_4/obj/Vflow_counter_tb \
	  --binary $(LOCKSTEP_SELFTEST_DIR)/delayed/obj/Vflow_counter_tb --probe $(LOCKSTEP_PROBE) \
	  --out $(LOCKSTEP_SELFTEST_DIR)/runs --period-ns $(LOCKSTEP_PERIOD_NS) --jobs 1 \
	  --run "$(LOCKSTEP_SELFTEST_RUN)" --expect-difference $(LOCKSTEP_SELFTEST_PORT)
