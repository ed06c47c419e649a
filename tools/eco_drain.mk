# RELEASE 1.1 DRAIN WITH A HOST THAT CLEARS
# The host-clears copy of release 1.1's bench (grade_1250/tests/host_clears.patch, bound
# raised to 40 passes) runs on the final netlist of the ECO's layout and on the patched RTL,
# both at release 1.1's clock. Each run must end in BENCH PASS with every timeout sent, and
# the target prints the drain of each.
ECO_CLEARS_DIR = $(ECO_WORK)/drain_clears
ECO_CLEARS_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_CLEARS_PASSES ?= 40
ECO_CLEARS_PERIOD_NS := 0.8889
ECO_CLEARS_FLOWS := 1024
ECO_CLEARS_ARGS = +test=workload +period_ns=$(ECO_CLEARS_PERIOD_NS)

.PHONY: eco-drain-clears
eco-drain-clears: $(ECO_RESULTS)/6_final.def $(ECO_DESIGN)
	rm -rf $(ECO_CLEARS_DIR)
	mkdir -p $(ECO_CLEARS_DIR)/models
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_CLEARS_DIR)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_CLEARS_DIR) < grade_1250/tests/host_clears.patch
	sed -i "s/all_idle_timeouts(40);/all_idle_timeouts($(ECO_CLEARS_PASSES));/" $(ECO_CLEARS_DIR)/tb/flow_counter_tb.sv
	grep -q "all_idle_timeouts($(ECO_CLEARS_PASSES));" $(ECO_CLEARS_DIR)/tb/flow_counter_tb.sv
	test -s $(ECO_CLEARS_NETLIST)

# Final netlist
# The netlist runs in Poppy without delays. Verilator is not used here, because with the
# kit's flop models it passes a bit through two flops at one clock edge, which drops a
# synchronizer stage. The kit's models stand for every cell, those of tb/models/kit_cells.sv
# included.
	for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(LAYOUT_SWITCH_CELLS) > $(ECO_CLEARS_DIR)/models/cells_$$vt.v; \
	done
	printf '%s\n' rtl/flow_counter_pkg.sv $(foreach vt,R L SL,models/cells_$(vt).v) tb/models/fakeregfile_128x64.sv \
	  $(abspath $(ECO_CLEARS_NETLIST)) tb/flow_counter_tb.sv > $(ECO_CLEARS_DIR)/netlist.f
	cd $(ECO_CLEARS_DIR); status=0; \
	timeout 1200 poppy sim -f netlist.f --top flow_counter_tb --seed 1 --timescale 1ns/1ps --threads 4 --build-threads 4 \
	  -nospecify $(ECO_CLEARS_ARGS) > run_netlist.log 2>&1 || status=$$?; \
	echo $$status > run_netlist.status

# RTL
	cd $(ECO_CLEARS_DIR); status=0; \
	verilator --binary --timing -Wno-fatal -j 4 --top-module flow_counter_tb -f tb/bench.f -Mdir obj > build.log 2>&1 \
	  && timeout 600 obj/Vflow_counter_tb $(ECO_CLEARS_ARGS) > run_rtl.log 2>&1 || status=$$?; \
	echo $$status > run_rtl.status

# Results
	status=0; \
	for view in netlist rtl; do \
	  log=$(ECO_CLEARS_DIR)/run_$$view.log; \
	  label=$$([ $$view = netlist ] && echo "final netlist $(ECO_CLEARS_NETLIST)" || echo "RTL $(ECO_SOURCE)"); \
	  drain=$$(grep -h -o 'every idle flow timed out within [0-9.]* passes' $$log || true); \
	  if [ "$$(cat $(ECO_CLEARS_DIR)/run_$$view.status)" = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "BENCH FAIL" $$log && grep -q " $(ECO_CLEARS_FLOWS) timeouts, 0 sweeper errors" $$log \
	    && [ -n "$$drain" ]; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	    status=1; \
	  fi; \
	  echo "$$result drain with host clears at $(ECO_CLEARS_PERIOD_NS) ns, bound $(ECO_CLEARS_PASSES) passes, $$label:" \
	    "$${drain:-no drain figure}, $$(grep -h -o '[0-9]* timeouts, [0-9]* sweeper errors' $$log || echo no timeout count)," \
	    "$$(grep -v '^- ' $$log | tail -n 1)"; \
	  [ $$result = PASS ] || grep -h -m 3 'BENCH FAIL at\|error' $$log || true; \
	done; \
	exit $$status
