# Session cache directed testbench of the S0 and sequence rules

RULES_BUILD := $(BUILD)/cache_rules
RULES_TB    := rtl/cache/tb/tb_cache_pkg.sv rtl/cache/tb/tb_window_doubles.sv \
               rtl/cache/tb/tb_sdram_stub.sv rtl/cache/tb/tb_cache_rules.sv
RULES_SEEDS ?= 1 2 3
RULES_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   --top-module tb_cache_rules

.PHONY: cache-rules cache-rules-fault

define rules_build
	@mkdir -p $(2)
	@echo "cache-rules: building $(2)"
	$(RULES_VERILATOR) -Mdir $(2)/obj -o tb rtl/pkg/lipper_pkg.sv $(CACHE_WINDOW)/window_pkg.sv \
	  $(1) $(RULES_TB) > $(2)/build.log 2>&1 || (tail -30 $(2)/build.log; exit 1)
endef

$(RULES_BUILD)/tb/obj/tb: $(CACHE_RTL) $(RULES_TB) rtl/pkg/lipper_pkg.sv $(CACHE_WINDOW)/window_pkg.sv
	$(call rules_build,$(CACHE_RTL),$(RULES_BUILD)/tb)

# Run every seed and pass only when each prints its PASS line
cache-rules: $(RULES_BUILD)/tb/obj/tb
	@fail=0; for s in $(RULES_SEEDS); do \
	  log=$(RULES_BUILD)/tb/seed$$s.log; \
	  echo "cache-rules: running seed $$s"; \
	  timeout 300 $< +seed=$$s > $$log 2>&1 || true; \
	  grep -E "^  [a-zA-Z]|consecutive|after its install|write-back after|rows written from|fired|emptied way|flush_done came|install grace at S1c|fill command|filling way of|with the move|after the refusal|overflow line released|written back, |^RESULT" $$log || true; \
	  grep -m 20 ERROR $$log || true; \
	  grep -E "^(PASS|FAIL)" $$log || echo "cache-rules: seed $$s ended without a verdict"; \
	  grep -q "^PASS" $$log || fail=$$((fail+1)); \
	done; echo "cache-rules: $$fail of $(words $(RULES_SEEDS)) seeds failed"; test $$fail -eq 0

# Plant faults in copies of the pipeline, one at a time, and run seed 1.
# The target succeeds only if the testbench fails on each.
#   s0rule:   S0 grants an eviction, open or protect while another is in flight
#   hold:     the further rows of those sequences go through the main inserter
#             and hold S0 to S2, as before the spare inserter
#   grace:    install grace of 32 cycles
#   zerofrom: count row reads return the counts as stored
#   wbwait:   an entry's write command no longer waits for the rows that the
#             spare inserter still has to write
#   recheck:  S1b keeps the raw S1a way match
#   redo:     S2 decides on a victim choice made before the S2 write of its set
#   emptied:  the victim choice no longer waits for a way of the set that
#             is being emptied
#   hdrflag:  a flush visit ignores the flag of a header written while it
#             was in S1a to S2
#   grace64:  install grace of 64 cycles
#   freeway:  the victim choice offers an invalid way as free while the
#             spare inserter still reads its rows
#   fillkind: a fill that a protect reserves keeps the protect's kind while a
#             demand request of its handle waits (line_engine.sv)
#   fillwait: a protect whose way is filling with count 0 in a set with three
#             protected ways is refused
#   allocmove: a waiting protect that finds its line present, unprotected, in
#             a set with three protected ways is refused instead of moving it
#   movespare: that protect's try with the move is not held by the S0 rule
#   ovffull:  that protect moves its line although the overflow store is full
#   ovfcount: its refusal for a full overflow store is not counted in
#             CG_UNPROTECTED
#   slotswap: the eviction slot replaces a held move try by a queued
#             eviction (line_engine.sv)
# recheck and redo are the faults of the same names in cache-test-fault.
RULES_FAULT  := $(RULES_BUILD)/fault
RULES_FAULTS := s0rule hold grace zerofrom wbwait recheck redo emptied hdrflag grace64 freeway \
                fillkind fillwait allocmove movespare ovffull ovfcount slotswap
rules_sed_s0rule   := -e 's/assign arb_allowed = resource_ok \& ~(spare_req \& {NUM_REQ{spare_claimed}});/assign arb_allowed = resource_ok;/'
rules_sed_hold     := -e 's/ins_busy <= d_count > 4'"'"'d1 \&\& !s2_spare;/ins_busy <= d_count > 4'"'"'d1;/' \
                      -e 's/spare_busy <= d_count > 4'"'"'d1;/spare_busy <= 1'"'"'b0;/'
rules_sed_grace    := -e 's/localparam int YOUNG_CYCLES = 80;/localparam int YOUNG_CYCLES = 32;/'
rules_sed_zerofrom := -e 's/^    if (s5_count_read)$$/    if (1'"'"'b0)/'
rules_sed_wbwait   := -e 's/^    if (spare_busy \&\& spare_mid.wb_out) wb_inflight\[spare_mid.wr_loc.index\[1:0\]\] = 1'"'"'b1;$$/    if (1'"'"'b0) wb_inflight[spare_mid.wr_loc.index[1:0]] = 1'"'"'b1;/' \
                      -e 's/^        full_inflight\[spare_mid.wr_loc.index\[1:0\]\] = 1'"'"'b1;$$/        full_inflight = full_inflight;/'
rules_sed_recheck  := $(fault_sed_recheck)
rules_sed_redo     := $(fault_sed_redo)
rules_sed_emptied  := -e 's/c.victim_ok    = empty != '"'"'0 || (evictable != '"'"'0 \&\& pending == '"'"'0);/c.victim_ok    = empty != '"'"'0 || evictable != '"'"'0;/'
rules_sed_hdrflag  := -e 's/else if (t_state == LS_FILLING || t_busy || s2_t_new) k\[K_FLUSH\]/else if (t_state == LS_FILLING || t_busy) k[K_FLUSH]/'
rules_sed_grace64  := -e 's/localparam int YOUNG_CYCLES = 80;/localparam int YOUNG_CYCLES = 64;/'
rules_sed_freeway  := -e 's/      empty\[w\]     = dir.way\[w\].state == LS_INVALID \&\& !busy\[w\];/      empty[w]     = dir.way[w].state == LS_INVALID;/'
rules_sed_fillkind := -e 's/fe_demand\[act.fill_entry\]      <= act.fill_demand || demq_holds;/fe_demand[act.fill_entry]      <= act.fill_demand;/'
rules_sed_fillwait := -e 's/^      noroom = c.count_max;$$/      noroom = c.count_max || (!c.way_hit \&\& c.match_any \&\& c.count_zero \&\& s2_choice.prot3);/' \
                      -e 's/^      if (!c.way_hit \&\& c.match_any \&\& c.count_zero \&\& s2_choice.prot3) begin$$/      if (1'"'"'b0) begin/'
rules_sed_allocmove := -e 's/(c.match_any \&\& c.count_zero \&\& s2_choice.prot3 \&\& !ovf_free_any)) begin/(c.match_any \&\& c.count_zero \&\& s2_choice.prot3)) begin/'
rules_sed_movespare := -e 's/spare_req\[REQ_EVICT\] = int_req\[1\].kind == IK_EVICT || (int_req\[1\].kind == IK_ALLOC \&\& int_req\[1\].move);/spare_req[REQ_EVICT] = int_req[1].kind == IK_EVICT;/'
rules_sed_ovffull  := -e 's/^      if (c.count_max || (c.match_any \&\& c.count_zero \&\& s2_choice.prot3 \&\& !ovf_free_any)) begin$$/      if (c.count_max) begin/'
rules_sed_ovfcount := -e 's/^        k\[K_ALLOC_PROTECT\].ev\[CG_UNPROTECTED\] = 1'"'"'b1;$$/        k[K_ALLOC_PROTECT].ev[CG_UNPROTECTED] = 1'"'"'b0;/'
rules_sed_slotswap := -e 's/^        else if (!op_valid\[i\]) begin$$/        else if (!op_valid[i] || (i == 1 \&\& evq_has \&\& op_req[1].move)) begin/'

# Every expression of a fault must change one line. A fault edits
# session_cache.sv unless it names another file of the cache.
rules_lines_hold     := 2
rules_lines_wbwait   := 2
rules_lines_fillwait := 2
rules_file_fillkind  := line_engine
rules_file_slotswap  := line_engine

$(RULES_FAULT)/%/session_cache.sv: rtl/cache/session_cache.sv rtl/cache/line_engine.sv
	@mkdir -p $(@D)
	@cp rtl/cache/session_cache.sv rtl/cache/line_engine.sv $(@D)/
	sed $(rules_sed_$*) rtl/cache/$(or $(rules_file_$*),session_cache).sv > $(@D)/$(or $(rules_file_$*),session_cache).sv
	@f=$(or $(rules_file_$*),session_cache); lines=$$(diff rtl/cache/$$f.sv $(@D)/$$f.sv | grep -c '^>'); \
	want=$(or $(rules_lines_$*),1); \
	if [ "$$lines" -ne "$$want" ]; then \
	  echo "cache-rules-fault: fault $* changed $$lines lines of $$f.sv, expected $$want"; rm -f $@; exit 1; fi

$(RULES_FAULT)/%/obj/tb: $(RULES_FAULT)/%/session_cache.sv $(CACHE_RTL) $(RULES_TB)
	$(call rules_build,$(filter-out rtl/cache/session_cache.sv rtl/cache/line_engine.sv,$(CACHE_RTL)) \
	  $(RULES_FAULT)/$*/line_engine.sv $<,$(RULES_FAULT)/$*)

cache-rules-fault: $(foreach f,$(RULES_FAULTS),$(RULES_FAULT)/$(f)/obj/tb)
	@pass=0; fail=0; for f in $(RULES_FAULTS); do \
	  echo "cache-rules-fault: running with fault $$f"; \
	  timeout 300 $(RULES_FAULT)/$$f/obj/tb +seed=1 > $(RULES_FAULT)/$$f/run.log 2>&1 || true; \
	  grep -m 3 ERROR $(RULES_FAULT)/$$f/run.log || true; \
	  if grep -q -e "^FAIL" -e "Assertion failed" $(RULES_FAULT)/$$f/run.log; then echo "cache-rules-fault: $$f caught"; pass=$$((pass+1)); \
	  else echo "cache-rules-fault: $$f not caught"; fail=$$((fail+1)); fi; \
	done; echo "cache-rules-fault: $$pass caught, $$fail not caught"; test $$fail -eq 0

.PRECIOUS: $(RULES_FAULT)/%/session_cache.sv

# Demand fill wait: eight demand misses alone and beside a schedule's 16
# prefetch fills, and protects beside a demand miss with no victim
DEMAND_BUILD := $(BUILD)/cache_demand
DEMAND_TB    := rtl/cache/tb/tb_cache_pkg.sv rtl/cache/tb/tb_window_doubles.sv \
                rtl/cache/tb/tb_sdram_stub.sv rtl/cache/tb/tb_cache_demand.sv
DEMAND_SEEDS ?= 1 2 3

.PHONY: cache-demand

$(DEMAND_BUILD)/obj/tb: $(CACHE_RTL) $(DEMAND_TB) rtl/pkg/lipper_pkg.sv $(CACHE_WINDOW)/window_pkg.sv
	@mkdir -p $(DEMAND_BUILD)
	@echo "cache-demand: building $(DEMAND_BUILD)"
	$(subst tb_cache_rules,tb_cache_demand,$(RULES_VERILATOR)) -Mdir $(DEMAND_BUILD)/obj -o tb \
	  rtl/pkg/lipper_pkg.sv $(CACHE_WINDOW)/window_pkg.sv $(CACHE_RTL) $(DEMAND_TB) \
	  > $(DEMAND_BUILD)/build.log 2>&1 || (tail -30 $(DEMAND_BUILD)/build.log; exit 1)

# Run every seed and pass only when each prints its PASS line
cache-demand: $(DEMAND_BUILD)/obj/tb
	@fail=0; for s in $(DEMAND_SEEDS); do \
	  log=$(DEMAND_BUILD)/seed$$s.log; \
	  echo "cache-demand: running seed $$s"; \
	  timeout 300 $< +seed=$$s > $$log 2>&1 || true; \
	  grep -E "^(burst|no victim|tb_cache_demand)" $$log || true; \
	  grep -m 20 ERROR $$log || true; \
	  grep -E "^(PASS|FAIL)" $$log || echo "cache-demand: seed $$s ended without a verdict"; \
	  grep -q "^PASS" $$log || fail=$$((fail+1)); \
	done; echo "cache-demand: $$fail of $(words $(DEMAND_SEEDS)) seeds failed"; test $$fail -eq 0
