# Talkeetna-OFE implementation flow: Yosys and OpenROAD, one Tcl script per stage

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_DIR := $(CURDIR)/flow
# The top reads the tile's released views: views/ofe_tile holds the LEF, the three Liberty
# files and views.done with their hashes, copied from the tile's build by `make release-views`,
# so that the top can be built while the tile is. `make check-views` fails when the tile's
# build no longer gives the released views; `make signoff` runs it.
TILE_VIEWS ?= views/ofe_tile
export TILE_VIEWS
# Yosys's abc hangs with an unset or dumb terminal and a long TMPDIR.
export TMPDIR := /tmp
export TERM := xterm

BUILD := build
PYTHON_EXE ?= /opt/eda/bin/python3
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads 8
SIGNOFF := signoff
STAGE_TIMEOUT := 5400
# The top's detailed route ran 106 minutes in run 24 and was stopped at 90 in run 26.
ROUTE_TIMEOUT := 14400

# LANES is for sizing studies only: the tile is built at its RTL default.
LANES ?=

PRIMITIVES := rtl/ofe_pkg.sv rtl/ofe_clock_gate.sv rtl/ofe_sync.sv \
  rtl/ofe_sram_256x128.sv rtl/ofe_sram_256x64.sv rtl/ofe_sram_256x32.sv
TILE_RTL := $(PRIMITIVES) $(filter-out rtl/ofe_tile_link.sv,$(sort $(wildcard rtl/ofe_tile_*.sv))) rtl/ofe_tile.sv
TOP_RTL := $(PRIMITIVES) $(filter-out $(PRIMITIVES),$(sort $(wildcard rtl/*.sv)))

COMMON := flow/scripts/common.tcl flow/scripts/platform.tcl
BACKEND := $(COMMON) flow/scripts/backend.tcl

.PHONY: pin_plan bumps all tile top synth floorplan pdn global_place place scan cts hold groute droute eco fix final gds views check ci-place early lanes clean FORCE \
  ci ci-model ci-xcheck ci-function ci-early pictures
all: tile top
tile: $(BUILD)/ofe_tile/final.gds $(BUILD)/ofe_tile/views.done
top: $(BUILD)/ofe_top/final.gds $(BUILD)/ofe_top/bumps.toml

# Hash stamps: each stage's .sha changes only when the content of its inputs does, so a stage
# runs again after a real change and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the final stage, then Vt swaps on its extracted database (trim.tcl), which write it again:
# $(1) is the design, $(2) its folder, $(3) the SDC and $(4) the stage that it starts from
define final_stage
$(5) DESIGN=$(1) OUT_DIR=$(2) SDC=$(3) FINAL_FROM=$(4) \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/scripts/final.tcl > $(2)/final.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(2)/final.log | tail -20; exit 1; }
	$(5) DESIGN=$(1) OUT_DIR=$(2) SDC=$(3) \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/scripts/trim.tcl > $(2)/trim.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(2)/trim.log | tail -20; exit 1; }
endef

# One design's stages: $(1) is the design, $(2) its RTL, $(3) extra inputs of the floorplan,
# $(4) the LEF and GDS of the blocks it places, $(5) the stage before the final one.
define design_rules
$(BUILD)/$(1)/synth.sha: $(2) flow/scripts/synth.tcl flow/scripts/platform.tcl flow/settings/$(1)/synth.tcl FORCE
	$$(call stamp,LANES=$$(LANES))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(2)" LANES=$$(LANES) \
	  timeout $$(STAGE_TIMEOUT) $$(YOSYS) -c flow/scripts/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E "cells$$$$|Chip area" $(BUILD)/$(1)/synth_stat.rpt

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.v flow/scripts/floorplan.tcl flow/scripts/$(1).floorplan.tcl \
    flow/scripts/$(1).pins.tcl $(wildcard flow/scripts/$(1).pin_plan.tcl) flow/sdc/$(1).func.sdc \
    flow/settings/$(1)/floorplan.tcl $(COMMON) $(3) FORCE
	$$(call stamp)

$(BUILD)/$(1)/pdn.sha: $(BUILD)/$(1)/floorplan.odb flow/scripts/pdn.tcl flow/scripts/$(1).pdn.tcl \
    flow/settings/$(1)/floorplan.tcl $(COMMON) FORCE
	$$(call stamp)

$(BUILD)/$(1)/global_place.sha: $(BUILD)/$(1)/pdn.odb flow/scripts/global_place.tcl flow/scripts/$(1).pins.tcl \
    $(wildcard flow/scripts/$(1).pin_plan.tcl) \
    flow/sdc/$(1).func.sdc flow/settings/$(1)/place.tcl $(COMMON) FORCE
	$$(call stamp)

$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/global_place.odb flow/scripts/place.tcl $(wildcard flow/scripts/$(1).place.tcl) \
    flow/sdc/$(1).func.sdc flow/settings/$(1)/place.tcl $(COMMON) FORCE
	$$(call stamp)

$(BUILD)/$(1)/scan.sha: $(BUILD)/$(1)/place.odb flow/scripts/scan.tcl flow/sdc/$(1).func.sdc flow/settings/$(1)/scan.tcl \
    $(BACKEND) FORCE
	$$(call stamp)

$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/scan.odb flow/scripts/cts.tcl flow/sdc/$(1).func.sdc flow/settings/$(1)/cts.tcl \
    $(BACKEND) FORCE
	$$(call stamp)

$(BUILD)/$(1)/hold.sha: $(BUILD)/$(1)/cts.odb flow/scripts/hold.tcl flow/sdc/$(1).func.sdc flow/settings/$(1)/cts.tcl \
    $(BACKEND) FORCE
	$$(call stamp)

$(BUILD)/$(1)/groute.sha: $(BUILD)/$(1)/hold.odb flow/scripts/groute.tcl flow/sdc/$(1).func.sdc flow/settings/$(1)/route.tcl \
    $(BACKEND) FORCE
	$$(call stamp)

$(BUILD)/$(1)/droute.sha: $(BUILD)/$(1)/groute.odb flow/scripts/droute.tcl flow/settings/$(1)/route.tcl $(BACKEND) FORCE
	$$(call stamp)

# parasitics of the routed database, extracted in a session that writes no database
$(BUILD)/$(1)/extract.sha: $(BUILD)/$(1)/droute.odb flow/scripts/extract.tcl $(COMMON) FORCE
	$$(call stamp)

$(BUILD)/$(1)/droute.spef: $(BUILD)/$(1)/extract.sha
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) EXTRACT_STAGE=droute \
	  timeout $$(STAGE_TIMEOUT) $$(OPENROAD) flow/scripts/extract.tcl > $(BUILD)/$(1)/droute_extract.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(BUILD)/$(1)/droute_extract.log | tail -20; exit 1; }

$(BUILD)/$(1)/eco.sha: $(BUILD)/$(1)/droute.odb $(BUILD)/$(1)/droute.spef flow/scripts/eco.tcl flow/sdc/$(1).func.sdc \
    flow/scripts/clock_slew.tcl flow/scripts/port_clock.tcl flow/scripts/eco_clock.tcl \
    flow/scripts/clock_balance.tcl flow/scripts/block_clock.tcl \
    flow/settings/$(1)/route.tcl flow/settings/$(1)/eco.tcl $(BACKEND) FORCE
	$$(call stamp)

# the last repair on the routed database, from the eco route's own extraction (fix.tcl)
$(BUILD)/$(1)/eco_extract.sha: $(BUILD)/$(1)/eco.odb flow/scripts/extract.tcl $(COMMON) FORCE
	$$(call stamp)

$(BUILD)/$(1)/eco.spef: $(BUILD)/$(1)/eco_extract.sha
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) EXTRACT_STAGE=eco \
	  timeout $$(STAGE_TIMEOUT) $$(OPENROAD) flow/scripts/extract.tcl > $(BUILD)/$(1)/eco_extract.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(BUILD)/$(1)/eco_extract.log | tail -20; exit 1; }

$(BUILD)/$(1)/fix.sha: $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.spef flow/scripts/fix.tcl flow/scripts/fix_route.tcl \
    flow/scripts/repair_procs.tcl \
    flow/sdc/$(1).func.sdc \
    flow/scripts/clock_slew.tcl flow/settings/$(1)/route.tcl flow/settings/$(1)/eco.tcl \
    $(wildcard flow/settings/$(1)/fix.tcl) $(BACKEND) FORCE
	$$(call stamp)

# $(5) is the stage that the final stage starts from: eco, or fix where the design has one.
$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/$(5).odb flow/scripts/final.tcl flow/scripts/trim.tcl flow/scripts/repair_procs.tcl \
    flow/sdc/$(1).func.sdc \
    flow/settings/$(1)/route.tcl flow/settings/$(1)/trim.tcl $(BACKEND) FORCE
	$$(call stamp)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sha
	$$(call final_stage,$(1),$(BUILD)/$(1),flow/sdc/$(1).func.sdc,$(5))

$(BUILD)/$(1)/gds.sha: $(BUILD)/$(1)/final.odb flow/scripts/stream.sh $(4) FORCE
	$$(call stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha
	FLOW_HOME=$$(FLOW_HOME) PYTHON_EXE=$$(PYTHON_EXE) flow/scripts/stream.sh $(1) $(BUILD)/$(1) $(4) \
	  > $(BUILD)/$(1)/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/stream.log; exit 1; }

$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.sha
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) SDC=flow/sdc/$(1).func.sdc \
	  timeout $$(if $$(filter droute eco fix,$$*),$$(ROUTE_TIMEOUT),$$(STAGE_TIMEOUT)) $$(OPENROAD) flow/scripts/$$*.tcl > $(BUILD)/$(1)/$$*.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(BUILD)/$(1)/$$*.log | tail -20; exit 1; }
	@test -f $$@

$(BUILD)/$(1)/check.done: $(BUILD)/$(1)/scan.odb flow/scripts/check_floorplan.tcl flow/scripts/$(1).checks.tcl \
    flow/settings/$(1)/checks.tcl $(BACKEND)
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) CHECKPOINT=$$< $$(OPENROAD) flow/scripts/check_floorplan.tcl \
	  2>&1 | grep -E "^(PASS|FAIL|check_floorplan|FLOW-FAIL)" | tee $(BUILD)/$(1)/check.rpt
	@grep -q "all passed" $(BUILD)/$(1)/check.rpt
	@touch $$@
endef

$(eval $(call design_rules,ofe_tile,$(TILE_RTL),,,eco))
$(eval $(call design_rules,ofe_top,$(TOP_RTL),$(TILE_VIEWS)/views.done,$(TILE_VIEWS)/ofe_tile.lef $(BUILD)/ofe_tile/final.gds,fix))

# tile views for the top: abstract LEF and one Liberty model a corner, each in its own session
# The views come from the routed tile; VIEWS_STAGE=place gives early ones for top-level work.
VIEWS_STAGE ?= final
$(BUILD)/ofe_tile/views.sha: $(BUILD)/ofe_tile/$(VIEWS_STAGE).odb flow/scripts/views.tcl flow/sdc/ofe_tile.func.sdc \
    $(COMMON) FORCE
	$(call stamp,$(VIEWS_STAGE))

# $(1) is the tile's folder, $(2) the stage that the views come from
define write_views
for corner in SS TT FF; do \
	  DESIGN=ofe_tile OUT_DIR=$(1) SDC=flow/sdc/ofe_tile.func.sdc CORNER=$$corner VIEWS_STAGE=$(2) \
	    timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/scripts/views.tcl > $(1)/views_$$corner.log 2>&1 \
	    || { grep -E "FLOW-FAIL|ERROR" $(1)/views_$$corner.log; exit 1; }; \
	done
	cd $(1) && sha256sum ofe_tile.lef ofe_tile_SS.lib ofe_tile_TT.lib ofe_tile_FF.lib > views.done
endef

$(BUILD)/ofe_tile/views.done: $(BUILD)/ofe_tile/views.sha
	$(call write_views,$(BUILD)/ofe_tile,$(VIEWS_STAGE))

# the abstract LEF, written with the views, that the top's stream places the tiles by
$(TILE_VIEWS)/ofe_tile.lef: $(TILE_VIEWS)/views.done ;

# the released copy of the tile's views, and the check that the views the top reads are the
# ones the tile's build gives
TILE_VIEW_FILES := ofe_tile.lef ofe_tile_SS.lib ofe_tile_TT.lib ofe_tile_FF.lib views.done
.PHONY: release-views check-views
release-views: $(BUILD)/ofe_tile/views.done
	mkdir -p views/ofe_tile
	cd $(BUILD)/ofe_tile && cp $(TILE_VIEW_FILES) $(CURDIR)/views/ofe_tile/
check-views: $(BUILD)/ofe_tile/views.done
	cmp $(BUILD)/ofe_tile/views.done $(TILE_VIEWS)/views.done \
	  || { echo "check-views: FAIL, the tile's build gives other views than $(TILE_VIEWS)"; exit 1; }
	cd $(TILE_VIEWS) && sha256sum --check --quiet views.done \
	  || { echo "check-views: FAIL, $(TILE_VIEWS) does not hold the views that its views.done lists"; exit 1; }
	@echo "check-views: PASS, the top's tile views ($(TILE_VIEWS)) are the tile build's"

# stage names for the tile, or for the top with DESIGN=ofe_top
DESIGN ?= ofe_tile
synth: $(BUILD)/$(DESIGN)/synth.v
cts: $(BUILD)/$(DESIGN)/cts.odb
hold: $(BUILD)/$(DESIGN)/hold.odb
groute: $(BUILD)/$(DESIGN)/groute.odb
droute: $(BUILD)/$(DESIGN)/droute.odb
eco: $(BUILD)/$(DESIGN)/eco.odb
fix: $(BUILD)/$(DESIGN)/fix.odb
final: $(BUILD)/$(DESIGN)/final.odb
gds: $(BUILD)/$(DESIGN)/final.gds
floorplan: $(BUILD)/$(DESIGN)/floorplan.odb
pdn: $(BUILD)/$(DESIGN)/pdn.odb
global_place: $(BUILD)/$(DESIGN)/global_place.odb
place: $(BUILD)/$(DESIGN)/place.odb
scan: $(BUILD)/$(DESIGN)/scan.odb
check: $(BUILD)/$(DESIGN)/check.done
views: $(BUILD)/ofe_tile/views.done

# Automotive-grade ECO revision of a routed level, in a folder of its own: the repair on the
# base revision's final database (automotive.tcl), a second slew repair on its routed
# extraction (automotive_slew.tcl), then the final stage, the trim and the
# stream as in the base, with the mode's SDC followed by the level's eco.sdc. The base's
# final.spef is written with its final.odb. $(1) is the design, $(2) the LEF and GDS of the
# blocks it places, $(3) non-empty for the second slew repair; without it, slew.odb is the
# route's fix.odb.
define automotive_rules
$(BUILD)/$(1)_eco/func.sdc: flow/sdc/$(1).func.sdc flow/sdc/$(1).eco.sdc
	@mkdir -p $$(@D)
	cat $$^ > $$@

# the shift mode's, for the own checks
$(BUILD)/$(1)_eco/shift.sdc: flow/sdc/$(1).shift.sdc flow/sdc/$(1).eco.sdc
	@mkdir -p $$(@D)
	cat $$^ > $$@

$(BUILD)/$(1)_eco/automotive.sha: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)_eco/func.sdc \
    flow/scripts/automotive.tcl flow/scripts/fix_route.tcl flow/scripts/repair_procs.tcl \
    flow/settings/$(1)/automotive.tcl flow/settings/$(1)/fix.tcl flow/settings/$(1)/eco.tcl \
    flow/settings/$(1)/route.tcl $(BACKEND) FORCE
	$$(call stamp)

$(BUILD)/$(1)_eco/fix.odb: $(BUILD)/$(1)_eco/automotive.sha
	cp $(BUILD)/$(1)/final.odb $(BUILD)/$(1)_eco/start.odb
	cp $(BUILD)/$(1)/final.spef $(BUILD)/$(1)_eco/start.spef
	$$(ECO_VIEWS) DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)_eco SDC=$(BUILD)/$(1)_eco/func.sdc \
	  timeout $$(ROUTE_TIMEOUT) $$(OPENROAD) flow/scripts/automotive.tcl > $(BUILD)/$(1)_eco/automotive.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(BUILD)/$(1)_eco/automotive.log | tail -20; exit 1; }
	@test -f $$@

# the second slew repair, on the route's extraction, in a folder of its own (automotive_slew.tcl)
$(BUILD)/$(1)_eco/slew.sha: $(BUILD)/$(1)_eco/fix.odb flow/scripts/automotive_slew.tcl flow/scripts/extract.tcl \
    flow/scripts/fix_route.tcl flow/scripts/repair_procs.tcl $(if $(3),flow/settings/$(1)/automotive_slew.tcl) \
    flow/settings/$(1)/automotive.tcl flow/settings/$(1)/fix.tcl flow/settings/$(1)/eco.tcl $(BACKEND) FORCE
	$$(call stamp)

$(BUILD)/$(1)_eco/slew.odb: $(BUILD)/$(1)_eco/slew.sha
ifeq ($(3),)
	cp $(BUILD)/$(1)_eco/fix.odb $$@
else
	rm -rf $(BUILD)/$(1)_eco/slew && mkdir -p $(BUILD)/$(1)_eco/slew
	cp $(BUILD)/$(1)_eco/fix.odb $(BUILD)/$(1)_eco/slew/start.odb
	$$(ECO_VIEWS) DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)_eco/slew EXTRACT_STAGE=start \
	  timeout $$(STAGE_TIMEOUT) $$(OPENROAD) flow/scripts/extract.tcl > $(BUILD)/$(1)_eco/slew/extract.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(BUILD)/$(1)_eco/slew/extract.log | tail -20; exit 1; }
	$$(ECO_VIEWS) DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)_eco/slew SDC=$(BUILD)/$(1)_eco/func.sdc \
	  AUTOMOTIVE_SUMMARY=$(BUILD)/$(1)_eco/automotive.summary \
	  timeout $$(ROUTE_TIMEOUT) $$(OPENROAD) flow/scripts/automotive_slew.tcl > $(BUILD)/$(1)_eco/slew/automotive_slew.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(BUILD)/$(1)_eco/slew/automotive_slew.log | tail -20; exit 1; }
	cp $(BUILD)/$(1)_eco/slew/fix.odb $$@
endif

$(BUILD)/$(1)_eco/final.sha: $(BUILD)/$(1)_eco/slew.odb flow/scripts/final.tcl flow/scripts/trim.tcl \
    flow/scripts/repair_procs.tcl flow/settings/$(1)/route.tcl flow/settings/$(1)/trim.tcl $(BACKEND) FORCE
	$$(call stamp)

# The trim leaves every cell that drives a clock net as it is: the clock tree is frozen.
$(BUILD)/$(1)_eco/final.odb: export KEEP_CLOCK_TREE := 1
$(BUILD)/$(1)_eco/final.odb: $(BUILD)/$(1)_eco/final.sha
	$$(call final_stage,$(1),$(BUILD)/$(1)_eco,$(BUILD)/$(1)_eco/func.sdc,slew,$$(ECO_VIEWS))

$(BUILD)/$(1)_eco/gds.sha: $(BUILD)/$(1)_eco/final.odb flow/scripts/stream.sh $(2) FORCE
	$$(call stamp)

$(BUILD)/$(1)_eco/final.gds: $(BUILD)/$(1)_eco/gds.sha
	$$(ECO_VIEWS) FLOW_HOME=$$(FLOW_HOME) PYTHON_EXE=$$(PYTHON_EXE) flow/scripts/stream.sh $(1) $(BUILD)/$(1)_eco $(2) \
	  > $(BUILD)/$(1)_eco/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)_eco/stream.log; exit 1; }
endef

$(eval $(call automotive_rules,ofe_tile,,slew))

# The top's ECO revision places the tile's: it reads the tile's ECO views and streams its GDS.
# Its views come from the tile's base SDC, as the base's do.
$(BUILD)/ofe_tile_eco/views.sha: $(BUILD)/ofe_tile_eco/final.odb flow/scripts/views.tcl flow/sdc/ofe_tile.func.sdc \
    $(COMMON) FORCE
	$(call stamp,final)

$(BUILD)/ofe_tile_eco/views.done: $(BUILD)/ofe_tile_eco/views.sha
	$(call write_views,$(BUILD)/ofe_tile_eco,final)

# The top's ECO stages read the tile's ECO views: their recipes set TILE_VIEWS from ECO_VIEWS.
# ECO_VIEWS is private, since a target-specific value reaches every prerequisite, and a
# TILE_VIEWS set so would build the top's base stages on the tile's ECO views; a private
# variable is not exported, hence the assignment in each recipe.
$(BUILD)/ofe_top_eco/%: private ECO_VIEWS := TILE_VIEWS=$(BUILD)/ofe_tile_eco
# The top takes no second slew repair. Judged on the extraction of top run 48's route
# (AUTOMOTIVE_NO_ROUTE=1, in a folder of its own), it resized 13 drivers and brought none of
# the ten pins that stay over 120 ps after the trim under the limit: the scan-chain nets and
# wire13382's are wire-bound (a BUFx24 for a BUFx16f or BUFx12f gained 3 to 7 ps), the hclk
# port and root are on the frozen clock tree, and the rest are driven by registers, which the
# ECO leaves as they are; its route, of every signal net as at the top it must be (see
# flow/settings/ofe_top/automotive.tcl), took 1 h 28 min in the first repair.
$(eval $(call automotive_rules,ofe_top,$(BUILD)/ofe_tile_eco/ofe_tile.lef $(BUILD)/ofe_tile_eco/final.gds))
$(BUILD)/ofe_top_eco/automotive.sha: $(BUILD)/ofe_tile_eco/views.done

.PHONY: automotive automotive-top
automotive: $(BUILD)/ofe_tile_eco/final.gds
automotive-top: $(BUILD)/ofe_top_eco/final.gds

# the top's supply feed points under the bumps, for its sign-off configuration
# The committed copy, signoff/ofe_top.bumps.toml, must equal this one (sign-off's rebuilt check).
$(BUILD)/ofe_top/bumps.toml: $(BUILD)/ofe_top/pdn.odb flow/scripts/bump_sources.tcl
	DESIGN=ofe_top OUT_DIR=$(BUILD)/ofe_top timeout 600 $(OPENROAD) flow/scripts/bump_sources.tcl \
	  > $(BUILD)/ofe_top/bumps.log 2>&1 || { grep -E "FLOW-FAIL|ERROR" $(BUILD)/ofe_top/bumps.log; exit 1; }
# the tile's pins frozen from its placed checkpoint
pin_plan:
	DESIGN=ofe_tile OUT_DIR=$(BUILD)/ofe_tile CHECKPOINT=$(BUILD)/ofe_tile/groute.odb \
	  PIN_PLAN=flow/scripts/ofe_tile.pin_plan.tcl $(OPENROAD) flow/scripts/pin_plan.tcl
bumps: $(BUILD)/ofe_top/bumps.toml
	cp $< signoff/ofe_top.bumps.toml

# CI: the tile through global placement, then its floorplan and scan targets
ci-place: $(BUILD)/ofe_tile/global_place.odb
	DESIGN=ofe_tile OUT_DIR=$(BUILD)/ofe_tile CHECKPOINT=$< $(OPENROAD) flow/scripts/check_floorplan.tcl \
	  2>&1 | grep -E "^(PASS|FAIL|check_floorplan|FLOW-FAIL)" | tee $(BUILD)/ofe_tile/ci_check.rpt
	@grep -q "all passed" $(BUILD)/ofe_tile/ci_check.rpt

# CI: the README's test command. Each part fails on its own; signoff's OPEN (listed misses) passes.
ci: ci-model ci-xcheck ci-function ci-place ci-early
	@echo "ci: all parts passed"

ci-model:
	python3 model/test_model.py

ci-xcheck:
	bash tests/xcheck/run.sh

ci-function:
	$(SIGNOFF) run signoff/ofe_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/ci/top_function
	$(SIGNOFF) run signoff/ofe_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/ci/tile_function

ci-early: $(BUILD)/ofe_tile/global_place.odb $(BUILD)/ofe_top/synth.v
	$(SIGNOFF) run signoff/ofe_tile.toml --early $(BUILD)/ofe_tile/global_place.odb --out $(BUILD)/ci/tile_early
	$(SIGNOFF) run signoff/ofe_top.toml --early $(BUILD)/ofe_top/synth.v --out $(BUILD)/ci/top_early

# layout pictures of the placed levels, committed under doc/images
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_256x32,--lef $(LEF_DIR)/$(lef).lef)
pictures: doc/images/ofe_tile_place.png doc/images/ofe_top_place.png doc/images/ofe_tile_final.png \
  doc/images/ofe_top_final.png

$(BUILD)/%/place.def: $(BUILD)/%/place.odb flow/scripts/write_def.tcl
	DESIGN=$* OUT_DIR=$(BUILD)/$* STAGE=place $(OPENROAD) flow/scripts/write_def.tcl > $(BUILD)/$*/write_def.log 2>&1

doc/images/ofe_tile_final.png: $(BUILD)/ofe_tile/final.odb flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/ofe_tile/final.def $@ $(PICTURE_LEFS) \
	  --group 'u_red=e08030' --group 'u_black=40a040'

doc/images/ofe_top_final.png: $(BUILD)/ofe_top/final.odb flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/ofe_top/final.def $@ $(PICTURE_LEFS) --lef $(BUILD)/ofe_tile/ofe_tile.lef \
	  --group 'u_warp=c05090' --group 'u_axi=40a0a0' --group 'u_link=e0c020'

doc/images/%_place.png: $(BUILD)/%/place.def flow/scripts/picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/picture.py $< $@ $(PICTURE_LEFS) --lef $(BUILD)/ofe_tile/ofe_tile.lef \
	  --group 'u_red=e08030' --group 'u_black=40a040' --group 'u_warp=c05090' --group 'u_axi=40a0a0' \
	  --group 'u_link=e0c020'

# congestion and IR-drop maps of the routed levels, committed under doc/images
# gui::dump_heatmap finds no data in a session without the GUI, so the congestion session runs
# the GUI offscreen. The IR maps read the voltage files of a sign-off run's ir check, from
# SIGNOFF_DIR_<design>. RUN_<design> puts the run's number in the pictures' titles.
MAP_OPENROAD := openroad -gui -exit -no_init -threads 2
MAP_LEFS := $(foreach lef,fakeram_256x128 fakeram_256x64 fakeram7_256x32,--lef $(LEF_DIR)/$(lef).lef)
SUPPLY_V := 0.7
SIGNOFF_DIR_ofe_tile ?= $(BUILD)/signoff/ofe_tile
SIGNOFF_DIR_ofe_top ?= $(BUILD)/signoff/ofe_top
.PHONY: maps
maps: doc/images/ofe_tile_congestion.png doc/images/ofe_top_congestion.png doc/images/ofe_tile_ir.png \
  doc/images/ofe_top_ir.png

# $(1) is the design, $(2) its title, $(3) the LEF of its blocks, $(4) and $(5) the pixels an um
define map_rules
$(BUILD)/$(1)/congestion.csv: $(BUILD)/$(1)/groute.odb flow/scripts/congestion_map.tcl flow/sdc/$(1).func.sdc \
    flow/settings/$(1)/route.tcl $(BACKEND)
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) SDC=flow/sdc/$(1).func.sdc FLOW_THREADS=2 QT_QPA_PLATFORM=offscreen \
	  timeout $$(STAGE_TIMEOUT) $$(MAP_OPENROAD) flow/scripts/congestion_map.tcl > $(BUILD)/$(1)/congestion.log 2>&1 \
	  || { grep -E "FLOW-FAIL|ERROR" $(BUILD)/$(1)/congestion.log | tail -20; exit 1; }
	@test -f $$@

doc/images/$(1)_congestion.png: $(BUILD)/$(1)/congestion.csv $(BUILD)/$(1)/final.odb flow/scripts/congestion_map.py \
    flow/scripts/ir_map.py
	python3 flow/scripts/congestion_map.py $$< $$@ --def $(BUILD)/$(1)/final.def $$(MAP_LEFS) $(3) --scale $(4) \
	  --title "$(2)$$(if $$(RUN_$(1)), RUN $$(RUN_$(1))) ROUTING CONGESTION AT GLOBAL ROUTE"

doc/images/$(1)_ir.png: $$(SIGNOFF_DIR_$(1))/ir/VDD.voltage.csv $$(SIGNOFF_DIR_$(1))/ir/VSS.voltage.csv \
    $(BUILD)/$(1)/final.odb flow/scripts/ir_map.py
	python3 flow/scripts/ir_map.py $$@ $$(filter %.csv,$$^) --supply $$(SUPPLY_V) --def $(BUILD)/$(1)/final.def \
	  $$(MAP_LEFS) $(3) --scale $(5) --title "$(2)$$(if $$(RUN_$(1)), RUN $$(RUN_$(1))) STATIC IR DROP"
endef

$(eval $(call map_rules,ofe_tile,OFE_TILE,,3.5,2))
$(eval $(call map_rules,ofe_top,OFE_TOP,--lef $(TILE_VIEWS)/ofe_tile.lef,1.75,1))

# Sign-off: both revisions of both levels to GDS, ECOs included, the command on each level's
# configuration and the project's own checks on each revision. `make signoff` runs the base's
# parts (check-views, the command on the tile and then the top, own-checks) and then
# signoff-eco. Every part runs, and the target fails at the end if any part failed.
CHECK_OPENROAD := openroad -exit -no_init -threads 2
CHECK_STA := sta -no_init -exit -threads 2
.PHONY: signoff signoff-eco own-checks own-checks-eco own-mix own-clock own-flat own-scan own-floorplan own-supply
signoff: tile top
	status=0; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(SIGNOFF) run signoff/ofe_tile.toml || status=1; \
	$(SIGNOFF) run signoff/ofe_top.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# The automotive-grade ECO revision: both levels' ECOs (automotive-top builds the tile's too),
# the command on the tile's ECO configuration and then the top's, which reads the tile's
# report, and the own checks on the ECO databases. A failed build still lets every check run;
# those on a missing database fail.
signoff-eco:
	status=0; \
	$(MAKE) --no-print-directory automotive-top || status=1; \
	$(SIGNOFF) run signoff/ofe_tile_eco.toml || status=1; \
	$(SIGNOFF) run signoff/ofe_top_eco.toml || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# Every design, corner and mode runs, and each target fails at the end if any run failed.
own-checks:
	status=0; \
	for target in own-mix own-clock own-scan own-flat own-floorplan own-supply; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	bash tests/xcheck/run.sh || status=1; \
	exit $$status

# The own checks that judge a routed database, on the ECO revision's (REVISION=eco): the cell
# mix, the clock trees with the mode's SDC and eco.sdc, the scan shift of the ECO netlists,
# flat timing of the die from the ECO netlists and parasitics with the top's SDC and eco.sdc
# (10 ps of hold uncertainty on clk and hclk) and the floorplan targets. The supply split and
# the four-state run are left out: the ECO keeps the base's power grid (sign-off's frozen
# check) and its RTL.
own-checks-eco:
	status=0; \
	for target in own-mix own-clock own-scan own-flat own-floorplan; do \
	  $(MAKE) --no-print-directory $$target REVISION=eco || status=1; done; \
	exit $$status

# REVISION is empty for the base and eco for the automotive-grade ECO, whose databases,
# netlists and parasitics are in build/<design>_eco and whose SDC is the mode's with eco.sdc.
REVISION ?=
ifeq ($(REVISION),)
REV :=
else ifeq ($(REVISION),eco)
REV := _eco
else
$(error REVISION is empty (the base) or eco, not $(REVISION))
endif
# the SDC of a design (a shell variable of the recipe's loop) in a mode
own_sdc = $(if $(REV),$(BUILD)/$(1)_eco/$(2).sdc,flow/sdc/$(1).$(2).sdc)
OWN_SDCS := $(if $(REV),$(foreach design,ofe_tile ofe_top,$(foreach mode,func shift,$(BUILD)/$(design)_eco/$(mode).sdc)))

own-mix:
	status=0; \
	for design in ofe_tile ofe_top; do DESIGN=$${design} ODB=$(BUILD)/$${design}$(REV)/final.odb \
	  $(CHECK_OPENROAD) checks/cell_mix.tcl || status=1; done; \
	exit $$status

own-clock: $(OWN_SDCS)
	status=0; \
	for design in ofe_tile ofe_top; do for corner in SS FF; do \
	  DESIGN=$${design} CORNER=$$corner ODB=$(BUILD)/$${design}$(REV)/final.odb SPEF=$(BUILD)/$${design}$(REV)/final.spef \
	    SDC=$(call own_sdc,$${design},func) TILE_LIB=$(BUILD)/ofe_tile$(REV)/ofe_tile_$$corner.lib \
	    $(CHECK_OPENROAD) checks/clock_tree.tcl || status=1; done; done; \
	exit $$status

# The ECO keeps the base's chains, so its netlists are traced against the base's scan order.
own-scan:
	status=0; \
	for design in ofe_tile ofe_top; do NETLIST=$(BUILD)/$${design}$(REV)/final.v TILE_NETLIST=$(BUILD)/ofe_tile$(REV)/final.v \
	  BUILD=$(CURDIR)/$(BUILD)/scan_sim/$${design}$(REV) bash tests/scan/run.sh $${design} || status=1; done; \
	exit $$status

# each flat run needs about 6 GB, so they run one after another
# SOURCE=signoff reads the base's sign-off run; the ECO's flat runs read the flow's outputs.
ifneq ($(REV),)
ifneq ($(or $(SOURCE),flow),flow)
$(error REVISION=eco reads the flow's outputs: SOURCE=$(SOURCE) is for the base)
endif
endif
OWN_FLAT_FILES := $(if $(REV),TILE_NETLIST=$(BUILD)/ofe_tile_eco/final.v TILE_SPEF=$(BUILD)/ofe_tile_eco/final.spef \
  TOP_NETLIST=$(BUILD)/ofe_top_eco/final.v TOP_SPEF=$(BUILD)/ofe_top_eco/final.spef)
own-flat: $(OWN_SDCS)
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner SOURCE=$(or $(SOURCE),flow) $(OWN_FLAT_FILES) SDC=$(call own_sdc,ofe_top,$$mode) \
	    $(CHECK_STA) checks/flat_timing.tcl || status=1; done; done; \
	exit $$status

# floorplan targets on the routed databases
own-floorplan:
	status=0; \
	for design in ofe_tile ofe_top; do \
	  mkdir -p $(BUILD)/$${design}$(REV); \
	  DESIGN=$${design} OUT_DIR=$(BUILD)/$${design}$(REV) CHECKPOINT=$(BUILD)/$${design}$(REV)/final.odb $(CHECK_OPENROAD) \
	    flow/scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check_floorplan|FLOW-FAIL)" \
	    | tee $(BUILD)/$${design}$(REV)/own_floorplan.rpt; \
	  grep -q "all passed" $(BUILD)/$${design}$(REV)/own_floorplan.rpt || { status=1; \
    echo "own-floorplan: FAIL, $${design}$(REV): no 'all passed' line (a failed target, or no checkpoint)"; }; done; \
	exit $$status

# the IR budget's split and the top's feed points under the bumps
own-supply:
	$(CHECK_OPENROAD) checks/supply_split.tcl

# early sign-off of the constraints on the placed databases
early: $(BUILD)/ofe_tile/place.odb
	$(SIGNOFF) run signoff/ofe_tile.toml --early $< --out $(BUILD)/signoff_early_tile

# cell counts of the tile at two lane counts, for the sizing record
lanes:
	$(MAKE) --no-print-directory BUILD=$(BUILD)/flow/lanes2 LANES=2 $(BUILD)/flow/lanes2/ofe_tile/synth.v
	$(MAKE) --no-print-directory BUILD=$(BUILD)/flow/lanes4 LANES=4 $(BUILD)/flow/lanes4/ofe_tile/synth.v

clean:
	rm -rf $(BUILD)/ofe_tile $(BUILD)/ofe_top $(BUILD)/flow
