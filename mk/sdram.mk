# SDRAM subsystem: lint, unit testbench, planted faults, out-of-context timing

SDRAM_DIR := $(BUILD)/sdram
SDRAM_RTL := rtl/pkg/lipper_pkg.sv rtl/sdram/sdram_pkg.sv rtl/common/sync_bits.sv \
             rtl/common/async_fifo.sv rtl/sdram/sdram_line_ram.sv rtl/sdram/sdram_ctrl.sv \
             rtl/sdram/sdram_subsystem.sv
SDRAM_TB  := $(SDRAM_DIR)/tb/sdram_model.sv $(SDRAM_DIR)/tb/tb_sdram.sv

.PHONY: sdram-lint sdram-test sdram-fault sdram-timing

# The shared package holds constants for every unit, and its address
# functions take whole handles
$(SDRAM_DIR)/lint.vlt:
	@mkdir -p $(@D)
	@printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*lipper_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*lipper_pkg.sv"\n' > $@

sdram-lint: $(SDRAM_DIR)/lint.vlt
	@echo "sdram-lint: verilator --lint-only -Wall"
	verilator --lint-only -Wall $(SDRAM_DIR)/lint.vlt $(SDRAM_RTL) --top-module sdram_subsystem

# Build and run the testbench on a list of RTL files: $(call sdram_sim,dir,rtl files)
define sdram_sim
	@mkdir -p $(1)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sdram \
	  -Mdir $(1)/obj $(2) $(SDRAM_TB) -o tb_sdram > $(1)/build.log 2>&1 || (cat $(1)/build.log; exit 1)
	$(1)/obj/tb_sdram +verilator+seed+1 | tee $(1)/run.log
	@grep -q "^tb_sdram: PASS" $(1)/run.log
endef

sdram-test: sdram-lint
	@echo "sdram-test: unit testbench"
	$(call sdram_sim,$(SDRAM_DIR)/sim,$(SDRAM_RTL))
	@echo "sdram-test: PASS"

# Planted faults, each copy of the RTL must make the testbench fail
SDRAM_FAULTS := trcd ecc order
SDRAM_FAULT_trcd  := s/bank_since_act\[cur_bank\] >= 4'(SD_TRCD)/bank_since_act[cur_bank] >= 4'(SD_TRCD - 1)/
SDRAM_FAULT_ecc   := s/fixed\[i\] = ~d\[i\]/fixed[i] = d[i]/
SDRAM_FAULT_order := s/if (q_count\[Q_DEMAND\] != 0) next_class = 2'(Q_DEMAND);/if (q_count[Q_PREF] != 0) next_class = 2'(Q_PREF);/

sdram-fault:
	@for f in $(SDRAM_FAULTS); do \
	  d=$(SDRAM_DIR)/fault/$$f; rm -rf $$d; mkdir -p $$d/rtl; cp $(SDRAM_RTL) $$d/rtl/; \
	  case $$f in trcd) e="$(SDRAM_FAULT_trcd)";; ecc) e="$(SDRAM_FAULT_ecc)";; order) e="$(SDRAM_FAULT_order)";; esac; \
	  sed -i "$$e" $$d/rtl/*.sv; \
	  if cmp -s $$d/rtl/sdram_ctrl.sv rtl/sdram/sdram_ctrl.sv && cmp -s $$d/rtl/sdram_pkg.sv rtl/sdram/sdram_pkg.sv; then \
	    echo "sdram-fault: $$f: the edit did not apply"; exit 1; fi; \
	  echo "sdram-fault: $$f: running"; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sdram -Mdir $$d/obj \
	    $$(for s in $(SDRAM_RTL); do echo $$d/rtl/$$(basename $$s); done) $(SDRAM_TB) -o tb_sdram > $$d/build.log 2>&1 \
	    || { echo "sdram-fault: $$f: build failed"; exit 1; }; \
	  if $$d/obj/tb_sdram > $$d/run.log 2>&1; then echo "sdram-fault: $$f: NOT caught"; exit 1; fi; \
	  grep -m 3 "ERROR\|FAIL" $$d/run.log; echo "sdram-fault: $$f: caught"; \
	done

# Out-of-context synthesis and place-and-route
sdram-timing:
	@mkdir -p $(SDRAM_DIR)/pnr
	yosys -q -l $(SDRAM_DIR)/pnr/synth.log -p "read_slang $(SDRAM_RTL) --top sdram_subsystem; \
	  synth_ecp5 -nowidelut -top sdram_subsystem -json $(SDRAM_DIR)/pnr/sdram.json; tee -o $(SDRAM_DIR)/pnr/stat.txt stat"
	nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --json $(SDRAM_DIR)/pnr/sdram.json \
	  --pre-pack mk/sdram_clocks.py --report $(SDRAM_DIR)/pnr/report.json -l $(SDRAM_DIR)/pnr/pnr.log
	@grep -A 3 "Max frequency" $(SDRAM_DIR)/pnr/pnr.log | tail -4
