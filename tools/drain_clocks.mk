# ALL-IDLE DRAIN OVER CLOCK SETS
# clk_hi and clk_dma come from separate PLLs, so the drain must hold at any phase between
# them and at any ratio within ±200 ppm of each clock. Each bench copy gets
# scripts/clock_offsets.patch (+hi_ppm, +dma_ppm, +dma_offset_ns) and its drain bound raised
# to DRAIN_CLOCKS_LIMIT, so that a run past 16 passes still gives its figure. The workload
# then runs once at the bench's own clocks and load, and once for every clock set with
# DRAIN_CLOCKS_FRAMES frames, which ends the load about 1,120 core cycles before a pass
# start. scripts/drain_clocks.py holds each drain to 16 passes and fails a run as an error
# unless the bench passed with every flow timed out exactly once.
DRAIN_CLOCKS_DIR := build/drain_clocks
DRAIN_CLOCKS_PATCH := scripts/clock_offsets.patch
DRAIN_CLOCKS_BOUND := 16
DRAIN_CLOCKS_LIMIT := 60
DRAIN_CLOCKS_FLOWS := 1024
DRAIN_CLOCKS_PERIOD_NS := 0.888889
DRAIN_CLOCKS_BENCH_PERIOD_NS := 0.8889
DRAIN_CLOCKS_FRAMES := 1028

# Clock sets as clk_hi ppm / clk_dma ppm / clk_dma offset in ns, positive ppm running fast.
# The first twenty were drawn once with Python's random.Random(36), both ppm uniform within
# ±200 and the offset within one clk_dma period. The last four run clk_hi 52 ppm slow and
# clk_dma 152 ppm fast at four offsets.
DRAIN_CLOCKS_SETS := bench \
	-68.5/193.3/1.918 167.3/116.0/1.75 -199.8/50.8/0.495 92.2/-27.0/1.12 17.1/30.5/1.655 \
	192.6/-61.8/1.612 155.7/-43.2/0.247 -1.0/105.9/1.048 -126.2/82.2/0.649 154.5/-132.6/1.188 \
	-45.8/194.0/0.277 152.0/-32.9/0.744 -116.7/-2.2/1.859 199.7/175.8/1.223 -105.6/2.9/1.299 \
	-81.6/194.8/0.169 -106.1/-118.7/0.335 -174.5/-104.2/0.748 175.7/18.0/1.25 -60.8/-131.9/1.127 \
	-52/152/0.0 -52/152/0.5 -52/152/1.0 -52/152/1.5

DRAIN_CLOCKS_JUDGE = python3 scripts/drain_clocks.py $(addprefix --clocks=,$(DRAIN_CLOCKS_SETS)) \
	--load +frames=$(DRAIN_CLOCKS_FRAMES) --period $(DRAIN_CLOCKS_PERIOD_NS) \
	--bench-period $(DRAIN_CLOCKS_BENCH_PERIOD_NS) --bound $(DRAIN_CLOCKS_BOUND) --flows $(DRAIN_CLOCKS_FLOWS) --jobs 4

# Clock options, raised bound and build of the bench copy in $(1)
define drain_clocks_build
	patch -p1 --no-backup-if-mismatch -s -d $(1) < $(DRAIN_CLOCKS_PATCH)
	sed -i -E "s/all_idle_timeouts\((16|40)\);/all_idle_timeouts($(DRAIN_CLOCKS_LIMIT));/" $(1)/tb/flow_counter_tb.sv
	grep -q "all_idle_timeouts($(DRAIN_CLOCKS_LIMIT));" $(1)/tb/flow_counter_tb.sv
	( cd $(1) && verilator --binary --timing -Wno-fatal -j 4 --top-module flow_counter_tb -f tb/bench.f -Mdir obj \
	    > build.log 2>&1 ) || { tail -5 $(1)/build.log; exit 1; }
endef

.PHONY: eco-drain-clocks lp-drain-clocks

# RELEASES 1.0.1 AND 1.1
# Release 1.1's copy is made here from the locked sources and its patch, so that the target
# shares no copy with the ECO's rules. Each host-clears copy takes
# grade_1250/tests/host_clears.patch on top, as make eco-drain-clears does.
DRAIN_CLOCKS_ECO_DIR := $(DRAIN_CLOCKS_DIR)/eco

eco-drain-clocks:
	rm -rf $(DRAIN_CLOCKS_ECO_DIR)
	mkdir -p $(DRAIN_CLOCKS_ECO_DIR)/release_1_0_1 $(DRAIN_CLOCKS_ECO_DIR)/release_1_1
	cp -r rtl tb $(DRAIN_CLOCKS_ECO_DIR)/release_1_0_1/
	cp -r $(ECO_COPIED) $(DRAIN_CLOCKS_ECO_DIR)/release_1_1/
	patch -p1 --no-backup-if-mismatch -s -d $(DRAIN_CLOCKS_ECO_DIR)/release_1_1 < $(ECO_PATCH)
	for release in release_1_0_1 release_1_1; do \
	  cp -r $(DRAIN_CLOCKS_ECO_DIR)/$$release $(DRAIN_CLOCKS_ECO_DIR)/$${release}_clears; \
	  patch -p1 --no-backup-if-mismatch -s -d $(DRAIN_CLOCKS_ECO_DIR)/$${release}_clears \
	    < grade_1250/tests/host_clears.patch || exit 1; \
	done
	$(call drain_clocks_build,$(DRAIN_CLOCKS_ECO_DIR)/release_1_0_1)
	$(call drain_clocks_build,$(DRAIN_CLOCKS_ECO_DIR)/release_1_0_1_clears)
	$(call drain_clocks_build,$(DRAIN_CLOCKS_ECO_DIR)/release_1_1)
	$(call drain_clocks_build,$(DRAIN_CLOCKS_ECO_DIR)/release_1_1_clears)
	$(DRAIN_CLOCKS_JUDGE) --out $(DRAIN_CLOCKS_ECO_DIR)/runs \
	  --bench "1.0.1,all-idle,$(DRAIN_CLOCKS_ECO_DIR)/release_1_0_1/obj/Vflow_counter_tb,+test=workload" \
	  --bench "1.0.1,host clears,$(DRAIN_CLOCKS_ECO_DIR)/release_1_0_1_clears/obj/Vflow_counter_tb,+test=workload" \
	  --bench "1.1,all-idle,$(DRAIN_CLOCKS_ECO_DIR)/release_1_1/obj/Vflow_counter_tb,+test=workload" \
	  --bench "1.1,host clears,$(DRAIN_CLOCKS_ECO_DIR)/release_1_1_clears/obj/Vflow_counter_tb,+test=workload"

# RELEASE 1.5
# The same clock sets on release 1.5's bench, copied as make lp-source copies it. Its own
# host_clears run loads until every flow holds an entry, so +frames does not move its load.
DRAIN_CLOCKS_LP_DIR := $(DRAIN_CLOCKS_DIR)/lp
DRAIN_CLOCKS_LP_SOURCE := $(DRAIN_CLOCKS_LP_DIR)/release_1_5

lp-drain-clocks:
	rm -rf $(DRAIN_CLOCKS_LP_DIR)
	mkdir -p $(DRAIN_CLOCKS_LP_SOURCE)
	cp -r $(ECO_COPIED) $(DERIV_COPIED) $(DRAIN_CLOCKS_LP_SOURCE)/
	cp -r $(GRADE_DIR)/flow/. $(DRAIN_CLOCKS_LP_SOURCE)/flow/
	patch -p1 --no-backup-if-mismatch -s -d $(DRAIN_CLOCKS_LP_SOURCE) < $(ECO_PATCH)
	python3 scripts/patch_part.py $(GRADE_PATCH) --keep rtl/ > $(DRAIN_CLOCKS_LP_DIR)/grade_rtl.patch
	for patch in $(DRAIN_CLOCKS_LP_DIR)/grade_rtl.patch $(GRADE_ECO_PATCH) $(DERIV_PATCH) $(LP_PATCH); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(DRAIN_CLOCKS_LP_SOURCE) < $$patch || exit 1; \
	done
	$(call drain_clocks_build,$(DRAIN_CLOCKS_LP_SOURCE))
	$(DRAIN_CLOCKS_JUDGE) --out $(DRAIN_CLOCKS_LP_DIR)/runs \
	  --bench "1.5,all-idle,$(DRAIN_CLOCKS_LP_SOURCE)/obj/Vflow_counter_tb,+test=workload" \
	  --bench "1.5,host clears,$(DRAIN_CLOCKS_LP_SOURCE)/obj/Vflow_counter_tb,+test=host_clears"
