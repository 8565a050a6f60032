# Session cache unit testbench and out-of-context timing

CACHE_BUILD := $(BUILD)/cache
CACHE_WINDOW ?= rtl/window
CACHE_RTL   := rtl/cache/cache_pkg.sv $(filter-out rtl/cache/cache_pkg.sv,$(wildcard rtl/cache/*.sv))
CACHE_TB    := rtl/cache/tb/tb_cache_pkg.sv rtl/cache/tb/tb_window_doubles.sv \
               rtl/cache/tb/tb_sdram_stub.sv rtl/cache/tb/tb_session_cache.sv
CACHE_SEEDS ?= 1 2 3 4
CACHE_CYCLES ?= 20000
VERILATOR_TB := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                --top-module tb_session_cache

.PHONY: cache-test cache-test-fault cache-lint cache-ooc

# The testbench uses its own record_plan and row_modify, so only the window
# package comes from the window folder (CACHE_WINDOW, rtl/window unless set)
define cache_tb_build
	@mkdir -p $(2)
	@echo "cache-test: building $(2)"
	$(VERILATOR_TB) -Mdir $(2)/obj -o tb rtl/pkg/lipper_pkg.sv $(CACHE_WINDOW)/window_pkg.sv \
	  $(1) $(CACHE_TB) > $(2)/build.log 2>&1 || (tail -30 $(2)/build.log; exit 1)
endef

$(CACHE_BUILD)/tb/obj/tb: $(CACHE_RTL) $(CACHE_TB) rtl/pkg/lipper_pkg.sv $(CACHE_WINDOW)/window_pkg.sv
	$(call cache_tb_build,$(CACHE_RTL),$(CACHE_BUILD)/tb)

cache-test: $(CACHE_BUILD)/tb/obj/tb
	@set -e; pass=0; fail=0; \
	for mode in "open_only=1 +handles=48" "open_only=0 +handles=48"; do \
	  for s in $(CACHE_SEEDS); do \
	    log=$(CACHE_BUILD)/tb/seed$$s.$${mode%% *}.log; \
	    echo "cache-test: seed $$s, $$mode"; \
	    timeout 600 $(CACHE_BUILD)/tb/obj/tb +seed=$$s +cycles=$(CACHE_CYCLES) +$$mode > $$log 2>&1 || true; \
	    if grep -q "^PASS" $$log; then pass=$$((pass+1)); tail -3 $$log | head -1; \
	    else fail=$$((fail+1)); grep -m 10 -E "ERROR|FAIL" $$log || tail -5 $$log; fi; \
	  done; \
	done; \
	echo "cache-test: $$pass passed, $$fail failed"; test $$fail -eq 0

# Plant faults in copies of the pipeline, one at a time. The targets succeed
# only if the testbench fails on each.
#   lock:   S3 to S6 leave the handle lock, so a second operation can read a
#           row or header before the first writes it
#   bypass:  the directory word moving from S1d into S2 misses the S2 write
#            of the same cycle
#   redo:    S2 decides on a victim chosen before the S2 write of its set
#   recheck: S1b keeps a way match that the S2 write of the S1a cycle retagged
#   late:    the registered rows in flight leave out S5, so a row on its way
#            from S5 to S6 is not counted against the line buffer's room
#   template: the inserter takes the middle template for the last row too,
#            which the template check must report
CACHE_FAULT  := $(CACHE_BUILD)/fault
CACHE_FAULTS := lock bypass redo recheck late template
fault_sed_lock    := -e 's/lock_valid\[\([4-7]\)\]  = s\([3-6]\).valid;/lock_valid[\1]  = 1'"'"'b0;/'
fault_sed_bypass  := -e 's/s2_dir  <= dir_follow(s1d_dir, s1d.set, dir_we, dir_waddr, dir_wdata);/s2_dir  <= s1d_dir;/'
fault_sed_redo    := -e 's/assign s2_redo = s2.valid \&\& redo_q \&\& s2_uses_choice;/assign s2_redo = 1'"'"'b0;/'
fault_sed_recheck := -e 's/s1b_match\[w\] = s1b_way_tag\[w\] \&\& s1b_dir.way\[w\].state != LS_INVALID/s1b_match[w] = s1b_way_tag[w] || 1'"'"'b0/'
fault_sed_late    := -e 's/ + 2'"'"'(s5.valid \&\& s5.wb_out);/;/'
fault_sed_template := -e 's/d_end        = seq.fin;/d_end        = seq.mid;/'

$(CACHE_FAULT)/%/session_cache.sv: rtl/cache/session_cache.sv
	@mkdir -p $(@D)
	sed $(fault_sed_$*) $< > $@
	@! cmp -s $< $@ || (echo "cache-test-fault: fault $* was not planted"; exit 1)

$(CACHE_FAULT)/%/obj/tb: $(CACHE_FAULT)/%/session_cache.sv $(CACHE_RTL) $(CACHE_TB)
	$(call cache_tb_build,$(filter-out rtl/cache/session_cache.sv,$(CACHE_RTL)) $<,$(CACHE_FAULT)/$*)

# A fault counts as caught when the testbench fails on either seed, by its
# own FAIL line or by an assertion of the RTL that stops it
CACHE_FAULT_SEEDS ?= 1 2 3

cache-test-fault: $(foreach f,$(CACHE_FAULTS),$(CACHE_FAULT)/$(f)/obj/tb)
	@pass=0; fail=0; for f in $(CACHE_FAULTS); do \
	  caught=0; \
	  for s in $(CACHE_FAULT_SEEDS); do \
	    echo "cache-test-fault: running with fault $$f, seed $$s"; \
	    timeout 600 $(CACHE_FAULT)/$$f/obj/tb +seed=$$s +cycles=$(CACHE_CYCLES) +open_only=0 \
	      > $(CACHE_FAULT)/$$f/run$$s.log 2>&1 || true; \
	    grep -m 2 ERROR $(CACHE_FAULT)/$$f/run$$s.log || true; \
	    if grep -q -E "^FAIL|%Error: .*Assertion failed" $(CACHE_FAULT)/$$f/run$$s.log; then caught=1; break; fi; \
	  done; \
	  if [ $$caught -eq 1 ]; then echo "cache-test-fault: $$f caught"; pass=$$((pass+1)); \
	  else echo "cache-test-fault: $$f not caught"; fail=$$((fail+1)); fi; \
	done; echo "cache-test-fault: $$pass passed, $$fail failed"; test $$fail -eq 0

CACHE_LINT_SRC := rtl/pkg/lipper_pkg.sv $(CACHE_WINDOW)/window_pkg.sv $(CACHE_RTL) $(CACHE_WINDOW)/record_plan.sv \
                  $(CACHE_WINDOW)/row_prepare.sv $(CACHE_WINDOW)/row_modify.sv

cache-lint:
	@mkdir -p $(CACHE_BUILD)
	@echo "cache-lint: verilator -Wall session_cache"
	verilator --lint-only -Wall --top-module session_cache rtl/cache/cache_lint.vlt $(CACHE_LINT_SRC)
	@echo "cache-lint: yosys read_slang session_cache"
	yosys -q -l $(CACHE_BUILD)/lint-slang.log -p "read_slang --top session_cache $(CACHE_LINT_SRC); \
	  hierarchy -check -top session_cache"
	@echo "cache-lint: clean"

# Out-of-context timing of the cache with the window datapath it instantiates,
# inside a harness that registers every port on the far side. Two seeds run
# side by side, and the target fails when either misses the aim of 120 MHz
# (a third faster than the 90 MHz engine clock), stops before routing ends
# (its log then holds only the estimate after placement) or reports nothing.
CACHE_OOC       := $(CACHE_BUILD)/ooc
CACHE_OOC_SRC   := rtl/pkg/lipper_pkg.sv $(CACHE_WINDOW)/window_pkg.sv $(CACHE_RTL) \
                   $(CACHE_WINDOW)/record_plan.sv $(CACHE_WINDOW)/row_prepare.sv $(CACHE_WINDOW)/row_modify.sv \
                   rtl/cache/tb/cache_timing.sv
CACHE_OOC_SEEDS ?= 1 2
CACHE_OOC_MHZ   ?= 120

.PHONY: cache-timing

$(CACHE_OOC)/cache_timing.json: $(CACHE_OOC_SRC)
	@mkdir -p $(CACHE_OOC)
	@echo "cache-timing: synth_ecp5 -nowidelut"
	yosys -q -l $(CACHE_OOC)/synth.log -p "read_slang --top cache_timing $(CACHE_OOC_SRC); \
	  synth_ecp5 -nowidelut -top cache_timing -json $@; tee -o $(CACHE_OOC)/stat.txt stat"
	@grep -E "mapping memory" $(CACHE_OOC)/synth.log

cache-timing: $(CACHE_OOC)/cache_timing.json
	@set -e; for s in $(CACHE_OOC_SEEDS); do \
	  echo "cache-timing: nextpnr seed $$s"; \
	  nice -n 5 nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --json $< \
	    --freq $(CACHE_OOC_MHZ) --seed $$s --report $(CACHE_OOC)/seed$$s.json --log $(CACHE_OOC)/seed$$s.log \
	    > /dev/null 2>&1 & \
	done; wait; \
	fail=0; for s in $(CACHE_OOC_SEEDS); do \
	  if ! grep -q "^Info: Routing complete" $(CACHE_OOC)/seed$$s.log; then \
	    echo "cache-timing: seed $$s did not finish routing"; fail=1; continue; fi; \
	  line=$$(grep "Max frequency for clock" $(CACHE_OOC)/seed$$s.log | tail -1); \
	  if [ -z "$$line" ]; then echo "cache-timing: seed $$s reported no frequency"; fail=1; continue; fi; \
	  echo "cache-timing: seed $$s: $$line"; \
	  echo "$$line" | grep -q "PASS at" || fail=1; \
	done; test $$fail -eq 0

cache-ooc: cache-timing

# The same netlist placed with the front end and the decision of the cache
# fenced around the block RAM row at y 46 (rtl/cache/tb/cache_fence.py).
# Both seeds run side by side with the heap placer, which keeps fenced cells
# inside the region while it solves. The target fails when the fence did not
# run, when either seed misses the aim or reports nothing, and it draws the
# placement of the first seed with the blocks of the cache as units.
CACHE_FENCE_OUT := $(CACHE_BUILD)/fence

.PHONY: cache-timing-fence

cache-timing-fence: $(CACHE_OOC)/cache_timing.json rtl/cache/tb/cache_fence.py
	@set -e; mkdir -p $(CACHE_FENCE_OUT); for s in $(CACHE_OOC_SEEDS); do \
	  echo "cache-timing-fence: nextpnr seed $$s"; \
	  nice -n 5 nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --json $< \
	    --freq $(CACHE_OOC_MHZ) --seed $$s --placer heap --placer-heap-cell-placement-timeout 1 \
	    --pre-place rtl/cache/tb/cache_fence.py --report $(CACHE_FENCE_OUT)/seed$$s.json \
	    --write $(CACHE_FENCE_OUT)/routed$$s.json --log $(CACHE_FENCE_OUT)/seed$$s.log \
	    > $(CACHE_FENCE_OUT)/nextpnr$$s.out 2>&1 & \
	done; wait; \
	fail=0; for s in $(CACHE_OOC_SEEDS); do \
	  fence=$$(grep "^cache fence: " $(CACHE_FENCE_OUT)/nextpnr$$s.out | tail -1); \
	  if [ -z "$$fence" ]; then echo "cache-timing-fence: seed $$s ran without the fence"; fail=1; continue; fi; \
	  echo "cache-timing-fence: seed $$s: $$fence"; \
	  line=$$(grep "Max frequency for clock" $(CACHE_FENCE_OUT)/seed$$s.log | tail -1); \
	  if [ -z "$$line" ]; then echo "cache-timing-fence: seed $$s reported no frequency"; fail=1; continue; fi; \
	  echo "cache-timing-fence: seed $$s: $$line"; \
	  echo "$$line" | grep -q "PASS at" || fail=1; \
	done; \
	s=$(firstword $(CACHE_OOC_SEEDS)); \
	if [ -f $(CACHE_FENCE_OUT)/routed$$s.json ]; then \
	  sed -e 's/"u_cache\.\(u_[a-z_]*\)\./"\1./g' -e 's/"u_cache\.\(s[0-2][a-d]*_\)/"u_s0_s2.\1/g' \
	    -e 's/"u_cache\.\(s[3-6]_\)/"u_s3_s6.\1/g' $(CACHE_FENCE_OUT)/routed$$s.json > $(CACHE_FENCE_OUT)/blocks$$s.json; \
	  python3 flow/placement_png.py $(CACHE_FENCE_OUT)/blocks$$s.json $(CACHE_FENCE_OUT)/placement$$s.png || fail=1; \
	fi; \
	test $$fail -eq 0
