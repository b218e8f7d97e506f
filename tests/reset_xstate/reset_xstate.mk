# RESET X-STATE SIMULATION
# Icarus keeps X and Z, which the Verilator bench cannot show. RESET_XSTATE_RTL points the
# run at another copy of rtl/, for a deliberately broken one.
RESET_XSTATE_DIR ?= build/reset_xstate
RESET_XSTATE_RTL ?= rtl
RESET_XSTATE_TESTS = tests/reset_xstate
RESET_XSTATE_FILES = $(patsubst rtl/%,$(RESET_XSTATE_RTL)/%,$(filter-out rtl/peer/crc32_flit.sv,\
	$(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' designs/mtr_top.json)))

RESET_XSTATE_CRC_PROOF = read_slang $(RESET_XSTATE_RTL)/peer/crc32_flit.sv; rename crc32_flit gold; \
	read_slang $(RESET_XSTATE_TESTS)/crc32_flit_icarus.sv; rename crc32_flit gate; proc; \
	miter -equiv -flatten -make_assert gold gate miter; sat -verify -prove-asserts miter

.PHONY: reset-xstate
reset-xstate:
	@mkdir -p $(RESET_XSTATE_DIR)
	@test -n "$(RESET_XSTATE_FILES)" || { echo "FAIL reset-xstate: no RTL files in designs/mtr_top.json"; exit 1; }
	@yosys -q -l $(RESET_XSTATE_DIR)/crc_equiv.log -p '$(RESET_XSTATE_CRC_PROOF)' >/dev/null 2>&1 \
		|| { echo "FAIL reset-xstate: the Icarus CRC model differs from crc32_flit, see $(RESET_XSTATE_DIR)/crc_equiv.log"; exit 1; }
	@iverilog -g2012 -gno-assertions -o $(RESET_XSTATE_DIR)/reset_xstate.vvp -s reset_xstate_tb \
		$(RESET_XSTATE_TESTS)/reset_xstate_tb.sv $(RESET_XSTATE_TESTS)/crc32_flit_icarus.sv \
		tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv $(RESET_XSTATE_FILES) \
		> $(RESET_XSTATE_DIR)/compile.log 2>&1 \
		|| { grep -v 'constant selects in always_' $(RESET_XSTATE_DIR)/compile.log; \
		     echo "FAIL reset-xstate: iverilog could not compile the RTL"; exit 1; }
	@status=0; timeout 600 vvp -n $(RESET_XSTATE_DIR)/reset_xstate.vvp > $(RESET_XSTATE_DIR)/reset_xstate.log 2>&1 || status=$$?; \
	cat $(RESET_XSTATE_DIR)/reset_xstate.log; \
	if [ $$status -ne 0 ]; then echo "FAIL reset-xstate: vvp ended with status $$status"; exit 1; fi; \
	if ! tail -n 1 $(RESET_XSTATE_DIR)/reset_xstate.log | grep -q '^RESET XSTATE PASS'; then \
		echo "FAIL reset-xstate: the simulation did not end with a pass"; exit 1; fi
