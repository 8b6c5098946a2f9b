# Unit test of ofe_tile: make [CASES="dir ..."] [LANES="2 4"], also bench, lint and synth
ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/tile
CASES   ?= $(wildcard $(ROOT)/tests/cases/tile/*)
LANES   ?= 2 4
JOBS    ?= 2
CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES := $(ROOT)/rtl/ofe_pkg.sv $(ROOT)/rtl/ofe_clock_gate.sv \
           $(ROOT)/rtl/ofe_sram_256x64.sv $(ROOT)/rtl/ofe_sram_256x128.sv \
           $(ROOT)/rtl/ofe_tile_lane.sv $(ROOT)/rtl/ofe_tile.sv \
           $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram_256x128.sv \
           $(ROOT)/tests/tile/tb_tile.sv
WARNINGS := -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

.PHONY: all build bench lint synth icarus clean
all: build
	@test -n "$(CASES)" || (echo "FAIL no cases"; exit 1)
	@status=0; \
	for lanes in $(LANES); do \
	  previous=$(lastword $(CASES)); \
	  for dir in $(CASES); do \
	    timeout 600 $(BUILD)/l$$lanes/Vtb_tile +case=$$dir +next=$$previous || status=1; \
	    previous=$$dir; \
	  done; \
	done; \
	exit $$status

build: $(foreach l,$(LANES),$(BUILD)/l$(l)/Vtb_tile)

$(BUILD)/l%/Vtb_tile: $(SOURCES)
	mkdir -p $(BUILD)/l$*
	timeout 900 verilator --binary --timing --assert $(WARNINGS) --build-jobs $(JOBS) \
	  -GLANES=$* --top-module tb_tile -Mdir $(BUILD)/l$* $(SOURCES) $(CELLS)

# the signed-off testbench at the tile's ports, from the repository root like sign-off
RUNS       := blocks ignored reset
BENCH_SRCS := $(filter-out $(ROOT)/tests/tile/tb_tile.sv,$(SOURCES)) $(ROOT)/tests/tile/ofe_tile_tb.sv

bench: $(BUILD)/bench/ofe_tile_tb
	@status=0; \
	for run in $(RUNS); do \
	  log=$(BUILD)/bench/$$run.log; \
	  (cd $(ROOT) && timeout 120 $(BUILD)/bench/ofe_tile_tb +test=$$run +period_ns=0.962) > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD)/bench/ofe_tile_tb: $(BENCH_SRCS)
	mkdir -p $(BUILD)/bench
	timeout 900 verilator --binary --timing --timescale 1ns/1ps $(WARNINGS) --build-jobs $(JOBS) \
	  --top-module ofe_tile_tb -Mdir $(BUILD)/bench/obj -o ../ofe_tile_tb $(BENCH_SRCS) $(CELLS)

lint:
	for lanes in $(LANES); do \
	  verilator --lint-only -Wall -GLANES=$$lanes --top-module ofe_tile lint.vlt \
	    $(filter $(ROOT)/rtl/%,$(SOURCES)) blackboxes.sv || exit 1; \
	done

synth:
	mkdir -p $(BUILD)
	for lanes in $(LANES); do \
	  timeout 1800 yosys -q -l $(BUILD)/synth_l$$lanes.log -p "read_slang -G LANES=$$lanes \
	    $(ROOT)/rtl/ofe_pkg.sv $(ROOT)/rtl/ofe_clock_gate.sv $(ROOT)/rtl/ofe_sram_256x64.sv \
	    $(ROOT)/rtl/ofe_sram_256x128.sv $(ROOT)/rtl/ofe_tile_lane.sv $(ROOT)/rtl/ofe_tile.sv \
	    blackboxes.sv --top ofe_tile; synth -top ofe_tile -flatten; tee -o $(BUILD)/stat_l$$lanes.txt stat" || exit 1; \
	done

# four-state run of the same testbench, which shows any X that reaches the unload
icarus:
	mkdir -p $(BUILD)
	@status=0; \
	for lanes in $(LANES); do \
	  timeout 300 iverilog -g2012 -o $(BUILD)/ivl_l$$lanes -s tb_tile -P tb_tile.LANES=$$lanes \
	    $(SOURCES) $(CELLS) 2>&1 | grep -E ": error|syntax error|I give up" && exit 1; \
	  for dir in $(CASES); do \
	    result=$$(timeout 600 vvp -n $(BUILD)/ivl_l$$lanes +case=$$dir | grep -E "PASS|FAIL|ERROR"); \
	    echo "$$result"; \
	    echo "$$result" | grep -q "^PASS" || status=1; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
