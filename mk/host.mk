# Host port: lint, unit testbench, planted faults, out-of-context timing

HOST_DIR := $(BUILD)/host
HOST_RTL := rtl/pkg/lipper_pkg.sv rtl/host/host_eth_pkg.sv rtl/host/host_regs_pkg.sv \
            rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/common/event_merge.sv \
            rtl/common/bram_2clk_outreg.sv rtl/host/host_rx_mac.sv rtl/host/host_tx_mac.sv \
            rtl/host/host_request.sv rtl/host/host_counters.sv rtl/host/host_regs.sv rtl/host/host_port.sv
HOST_TB  := sim/models/DP16KD.sv rtl/host/tb/tb_host.sv

.PHONY: host-lint host-test host-fault host-timing

# The shared package holds constants for every unit, and its address
# functions take whole handles
$(HOST_DIR)/lint.vlt:
	@mkdir -p $(@D)
	@printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*lipper_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*lipper_pkg.sv"\n' > $@

host-lint: $(HOST_DIR)/lint.vlt
	@echo "host-lint: verilator --lint-only -Wall"
	verilator --lint-only -Wall --timescale 1ns/1ps $(HOST_DIR)/lint.vlt sim/models/DP16KD.sv $(HOST_RTL) --top-module host_port

# The PLL_STEP outputs drive the transmit PLLs through lipper_clocks, whose
# phase step pins have a testbench of their own
HOST_PLL_TB := rtl/common/reset_sync.sv sim/models/EHXPLLL.sv sim/models/ECLKSYNCB.sv rtl/io/lipper_clocks.sv \
               rtl/host/tb/tb_pll_step.sv

host-test: host-lint
	@echo "host-test: unit testbench"
	@mkdir -p $(HOST_DIR)/sim
	verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host \
	  -Mdir $(HOST_DIR)/sim/obj $(HOST_RTL) $(HOST_TB) -o tb_host > $(HOST_DIR)/sim/build.log 2>&1 \
	  || (cat $(HOST_DIR)/sim/build.log; exit 1)
	$(HOST_DIR)/sim/obj/tb_host +verilator+seed+1 | tee $(HOST_DIR)/sim/run.log
	@grep -q "^tb_host: PASS" $(HOST_DIR)/sim/run.log
	@echo "host-test: transmit PLL phase steps"
	@mkdir -p $(HOST_DIR)/pll
	verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_pll_step \
	  -Mdir $(HOST_DIR)/pll/obj $(HOST_PLL_TB) -o tb_pll_step > $(HOST_DIR)/pll/build.log 2>&1 \
	  || (cat $(HOST_DIR)/pll/build.log; exit 1)
	$(HOST_DIR)/pll/obj/tb_pll_step | tee $(HOST_DIR)/pll/run.log
	@grep -q "^tb_pll_step: PASS" $(HOST_DIR)/pll/run.log
	@echo "host-test: PASS"

# Planted faults, each copy of the RTL must make the testbench fail, and the
# reset faults must fail on the crossing checks named beside them. The reset
# faults give one side of the crossings its own reset alone and drop the
# awake handshake, as the port had it before the pair resets. The rx_er
# fault ignores RX_ER after the first byte, which the checks of RX_ER on a
# destination byte and on an FCS byte must report.
HOST_FAULTS := crc counter status answer rx_er reset_host reset_engine
HOST_FAULT_crc          := s/fcs_ok    <= crc == CRC32_RESIDUE \&\& !err_seen;/fcs_ok    <= !err_seen;/
HOST_FAULT_counter      := s/pending\[i\] <= ((slot_valid \&\& slot == 7'(i)) ? 8'd0 : pending\[i\]) + 8'(events\[i\]);/pending[i] <= (slot_valid \&\& slot == 7'(i)) ? 8'd0 : pending[i] + 8'(events[i]);/
HOST_FAULT_status       := s/BUS_READ_ONLY: return OPS_READ_ONLY;/BUS_READ_ONLY: return OPS_UNMAPPED;/
HOST_FAULT_answer       := s/sess_status <= resp.status;/sess_status <= RS_DONE;/
HOST_FAULT_rx_er        := s/if (rx_er) err_seen <= 1'b1;/;/
HOST_FAULT_reset_host   := s/\.arst_n(host_rst_n \&\& engine_rst_n), \.rst_n(h_pair_rst_n)/.arst_n(host_rst_n), .rst_n(h_pair_rst_n)/;s/sync_bits u_h_up_sync .*/assign h_up = 1'b1;/
HOST_FAULT_reset_engine := s/\.arst_n(host_rst_n \&\& engine_rst_n), \.rst_n(e_pair_rst_n)/.arst_n(engine_rst_n), .rst_n(e_pair_rst_n)/;s/sync_bits u_e_up_sync .*/assign e_up = 1'b1;/
HOST_EXPECT_reset_host   := request descriptor pushed while the engine side|response descriptor taken while the engine side
HOST_EXPECT_reset_engine := request started while the host side|response descriptor pushed while the host side
HOST_EXPECT_rx_er        := request with RX_ER on the first destination byte answered|request with RX_ER on the last FCS byte answered

host-fault:
	@for f in $(HOST_FAULTS); do \
	  d=$(HOST_DIR)/fault/$$f; rm -rf $$d; mkdir -p $$d/rtl; cp $(HOST_RTL) $$d/rtl/; \
	  case $$f in crc) e="$(HOST_FAULT_crc)";; counter) e="$(HOST_FAULT_counter)";; status) e="$(HOST_FAULT_status)";; \
	    answer) e="$(HOST_FAULT_answer)";; \
	    rx_er) e="$(HOST_FAULT_rx_er)"; x="$(HOST_EXPECT_rx_er)";; \
	    reset_host) e="$(HOST_FAULT_reset_host)"; x="$(HOST_EXPECT_reset_host)";; \
	    reset_engine) e="$(HOST_FAULT_reset_engine)"; x="$(HOST_EXPECT_reset_engine)";; esac; \
	  sed -i "$$e" $$d/rtl/*.sv; \
	  if [ -z "$$(for s in $(HOST_RTL); do cmp -s $$s $$d/rtl/$$(basename $$s) || echo x; done)" ]; then \
	    echo "host-fault: $$f: the edit did not apply"; exit 1; fi; \
	  echo "host-fault: $$f: running"; \
	  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host -Mdir $$d/obj \
	    $$(for s in $(HOST_RTL); do echo $$d/rtl/$$(basename $$s); done) $(HOST_TB) -o tb_host > $$d/build.log 2>&1 \
	    || { echo "host-fault: $$f: build failed"; exit 1; }; \
	  if $$d/obj/tb_host > $$d/run.log 2>&1; then echo "host-fault: $$f: NOT caught"; exit 1; fi; \
	  grep -m 3 "ERROR\|FAIL" $$d/run.log; \
	  case $$f in reset_*) \
	    echo "$$x" | tr '|' '\n' | while read -r m; do \
	      grep -q "crossing: $$m" $$d/run.log || { echo "host-fault: $$f: the check '$$m' did not fire"; exit 1; }; \
	      echo "host-fault: $$f: fired: $$m"; \
	    done || exit 1;; \
	  rx_er) \
	    echo "$$x" | tr '|' '\n' | while read -r m; do \
	      grep -q "ERROR.*$$m" $$d/run.log || { echo "host-fault: $$f: the check '$$m' did not fire"; exit 1; }; \
	      echo "host-fault: $$f: fired: $$m"; \
	    done || exit 1;; esac; \
	  echo "host-fault: $$f: caught"; \
	done

# Out-of-context synthesis and place-and-route on two seeds, clock targets a
# third above 125 MHz and 90 MHz
HOST_CLK_MHZ    ?= 167
HOST_ENGINE_MHZ ?= 120
HOST_SEEDS      ?= 1 2

host-timing:
	@mkdir -p $(HOST_DIR)/pnr
	@printf 'ctx.addClock("host_clk", $(HOST_CLK_MHZ))\nctx.addClock("engine_clk", $(HOST_ENGINE_MHZ))\n' > $(HOST_DIR)/pnr/clocks.py
	@echo "host-timing: yosys synth_ecp5 -nowidelut"
	yosys -q -l $(HOST_DIR)/pnr/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v --top host_port $(HOST_RTL); \
	  synth_ecp5 -nowidelut -top host_port -json $(HOST_DIR)/pnr/host.json; tee -q -o $(HOST_DIR)/pnr/stat.txt stat"
	@grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4|PFUMX" $(HOST_DIR)/pnr/stat.txt
	@grep -q "DP16KD" $(HOST_DIR)/pnr/stat.txt || { echo "host-timing: no DP16KD in the netlist"; exit 1; }
	@for s in $(HOST_SEEDS); do \
	  echo "host-timing: nextpnr-ecp5 --out-of-context, seed $$s"; \
	  nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --seed $$s --json $(HOST_DIR)/pnr/host.json \
	    --pre-pack $(HOST_DIR)/pnr/clocks.py --report $(HOST_DIR)/pnr/report-$$s.json -l $(HOST_DIR)/pnr/pnr-$$s.log -q \
	    || grep -q "Max frequency for clock" $(HOST_DIR)/pnr/pnr-$$s.log \
	    || { echo "host-timing: seed $$s: nextpnr failed"; exit 1; }; \
	done
	@fail=0; for s in $(HOST_SEEDS); do \
	  n=$$(grep -c "Max frequency for clock" $(HOST_DIR)/pnr/pnr-$$s.log); \
	  [ "$$n" -ge 2 ] || { echo "host-timing: seed $$s: no frequency report"; fail=1; }; \
	  grep "Max frequency for clock" $(HOST_DIR)/pnr/pnr-$$s.log | tail -2 | sed "s/^/seed $$s: /"; \
	  if grep "Max frequency for clock" $(HOST_DIR)/pnr/pnr-$$s.log | tail -2 | grep -q FAIL; then fail=1; fi; \
	done; \
	if [ $$fail -ne 0 ]; then echo "host-timing: FAIL"; exit 1; fi; echo "host-timing: PASS"
