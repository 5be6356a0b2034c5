SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON_EXE ?= python3

# every tool run is pinned to 8 threads, so that runs repeat
THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit

# The platform overwrites DONT_USE_CELLS in its own config, so the list is given on make's command line.
# DFFHQx4 has no scan twin, and leaving it out maps every flop to DFFHQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) FLOW_VARIANT=base \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)"

RTL := $(wildcard rtl/*.sv)
STAGE_SCRIPTS := flow/scripts/load.tcl

.PHONY: all tile top synth-tile synth-top abstract-tile ci-flow check-floorplan-tile check-floorplan-top \
  timing-tile timing-top images clean-tile clean-top

all: tile top
tile: build/bgo_tile/placed.odb
top: build/bgo_top/placed.odb

# content stamps
# A stamp holds the checksums of a step's own files and is rewritten only when their content changes. The
# steps depend on stamps rather than on the files, so that a fresh checkout, whose files all carry new
# dates, reruns only the steps whose scripts, constraints or RTL changed.
# Make takes a stamp that only a pattern rule names for an intermediate file and deletes it on exit, so
# the next make would write it anew and rebuild everything after it. The stamps are kept.
.PRECIOUS: build/%.sum
.PHONY: FORCE
build/%.sum: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(SUM_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis, by ORFS
# Synthesis takes its clock period from the level's config.mk and only copies the SDC, so the SDC is not
# among its inputs.
# Each level's stamp holds the RTL files that its config.mk lists.
level_rtl = $(addprefix rtl/,$(shell grep -o '[a-z_0-9]*\.sv' flow/$(1)/config.mk))
SUM_INPUTS_bgo_tile/synth := flow/bgo_tile/config.mk $(call level_rtl,bgo_tile)
SUM_INPUTS_bgo_top/synth := flow/bgo_top/config.mk flow/bgo_top/canonicalize.tcl $(call level_rtl,bgo_top)
# ORFS names the netlist and its SDC as two targets of one recipe, which a parallel make runs twice at
# once (the two runs then race on the memory report), so synthesis runs its own make serially.
# The netlist is replaced only when its content changes, so that an RTL change that synthesis removes
# (a bench assertion, say) leaves the layout stages as they are; synth.done records the synthesis run.
.PRECIOUS: build/%/synth.done
build/%/synth.done: build/%/synth.sum
	mkdir -p build/$*
	$(ORFS) -j1 DESIGN_CONFIG=flow/$*/config.mk WORK_HOME=build/$*/synth synth 2>&1 | tee build/$*/synth.log
	cp build/$*/synth/results/asap7/$*/base/1_2_yosys.v build/$*/synth.v.new
	if cmp -s build/$*/synth.v.new build/$*/synth.v; then rm build/$*/synth.v.new; \
	  else mv build/$*/synth.v.new build/$*/synth.v; fi
	cp build/$*/synth/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt
	touch $@

build/%/synth.v: build/%/synth.done
	@test -s $@

TILE_INTERFACE := build/bgo_tile/interface/bgo_tile.lef build/bgo_tile/interface/bgo_tile_slow.lib
SUM_INPUTS_bgo_top/tile_interface := $(TILE_INTERFACE)
build/bgo_top/tile_interface.sum: $(TILE_INTERFACE)
build/bgo_top/synth.done: build/bgo_top/tile_interface.sum

# own stages, each from the previous stage's database
# stage LEVEL, OUTPUT, INPUT (netlist or a stage), SCRIPT
define stage
SUM_INPUTS_$(1)/$(2) := flow/scripts/$(4).tcl flow/constraints/$(1).sdc $(STAGE_SCRIPTS)
build/$(1)/$(2).odb: $(if $(filter netlist,$(3)),build/$(1)/synth.v,build/$(1)/$(3).odb) build/$(1)/$(2).sum
	LEVEL=$(1) STAGE_INPUT=$(3) STAGE_OUTPUT=$(2) $(OPENROAD) flow/scripts/$(4).tcl 2>&1 | tee build/$(1)/$(if $(filter eco2,$(2)),eco2,$(4)).log
endef

$(eval $(call stage,bgo_tile,floorplan,netlist,floorplan))
$(eval $(call stage,bgo_tile,scan,floorplan,scan))
$(eval $(call stage,bgo_tile,pins,scan,pins))
$(eval $(call stage,bgo_tile,taps,pins,taps))
$(eval $(call stage,bgo_tile,pdn,taps,pdn))
$(eval $(call stage,bgo_tile,global_place,pdn,global_place))
$(eval $(call stage,bgo_tile,stitch,global_place,stitch))
$(eval $(call stage,bgo_tile,placed,stitch,detail_place))
$(eval $(call stage,bgo_tile,cts,placed,cts))
$(eval $(call stage,bgo_tile,grt,cts,grt))
$(eval $(call stage,bgo_tile,routed,grt,droute))
$(eval $(call stage,bgo_tile,eco,routed,eco))
$(eval $(call stage,bgo_tile,final,eco,final))

$(eval $(call stage,bgo_top,floorplan,netlist,floorplan))
$(eval $(call stage,bgo_top,scan,floorplan,scan))
$(eval $(call stage,bgo_top,macros,scan,macros))
$(eval $(call stage,bgo_top,taps,macros,taps))
$(eval $(call stage,bgo_top,pdn,taps,pdn))
$(eval $(call stage,bgo_top,pins,pdn,pins))
$(eval $(call stage,bgo_top,global_place,pins,global_place))
$(eval $(call stage,bgo_top,stitch,global_place,stitch))
$(eval $(call stage,bgo_top,placed,stitch,detail_place))
$(eval $(call stage,bgo_top,cts,placed,cts))
$(eval $(call stage,bgo_top,grt,cts,grt))
$(eval $(call stage,bgo_top,routed,grt,droute))
$(eval $(call stage,bgo_top,eco,routed,eco))
# At the top the ECO runs twice, the second time on its own result, since each round's reroute moves
# some hold slack (run top-18).
# Then the port nets nearest the slew limit, which cross a tile on M7 alone, get wider spacing there and
# are routed again, with no cell changed (run top-18).
$(eval $(call stage,bgo_top,eco2,eco,eco))
$(eval $(call stage,bgo_top,ports,eco2,eco_ports))
# Then the nets that the last detailed route left with a violation, and the clock nets with a register
# clock pin within 10% of the slew limit at TT, are routed again, the clock nets above the SRAMs, with no
# cell changed (run top-24).
$(eval $(call stage,bgo_top,fix,ports,fix))
# Then the cells of every path within 10 ps of a setup miss at SS take their SLVT twins, with the
# constraints read after the parasitics as sign-off reads them (run top-25).
$(eval $(call stage,bgo_top,swap,fix,swap))
$(eval $(call stage,bgo_top,final,swap,final))

# global routing passes over the tile
$(foreach level,bgo_tile bgo_top,$(foreach stage,grt eco,$(eval SUM_INPUTS_$(level)/$(stage) += flow/scripts/route_globally.tcl)))
SUM_INPUTS_bgo_top/eco2 += flow/scripts/route_globally.tcl
SUM_INPUTS_bgo_top/ports += flow/scripts/route_globally.tcl
SUM_INPUTS_bgo_top/fix += flow/scripts/route_globally.tcl

# the ECO stage extracts in a session of its own
SUM_INPUTS_bgo_tile/eco += flow/scripts/extract.tcl
SUM_INPUTS_bgo_top/eco += flow/scripts/extract.tcl
SUM_INPUTS_bgo_top/eco2 += flow/scripts/extract.tcl
SUM_INPUTS_bgo_top/ports += flow/scripts/extract.tcl
SUM_INPUTS_bgo_top/fix += flow/scripts/extract.tcl
SUM_INPUTS_bgo_top/swap += flow/scripts/extract.tcl

# stage targets by level
synth-tile: build/bgo_tile/synth.v
synth-top: build/bgo_top/synth.v
$(foreach stage,floorplan scan pins taps pdn global_place,\
  $(eval $(subst _,-,$(stage))-tile: build/bgo_tile/$(stage).odb))
$(foreach stage,floorplan scan pins macros taps pdn global_place,\
  $(eval $(subst _,-,$(stage))-top: build/bgo_top/$(stage).odb))
place-tile: build/bgo_tile/placed.odb
place-top: build/bgo_top/placed.odb
.PHONY: floorplan-tile scan-tile pins-tile taps-tile pdn-tile global-place-tile place-tile \
  floorplan-top scan-top pins-top macros-top taps-top pdn-top global-place-top place-top

# tile views for the top
# The top is synthesized against an interface view of the placed tile, so that its netlist and CI need
# no routed tile. Its layout and sign-off use the views of the final tile: the layout view, and a
# timing view per corner, each written in a session of its own so that no corner's clock-to-output
# leaks into another's view.
TILE_VIEWS := build/bgo_tile/bgo_tile.lef $(foreach corner,slow typical fast,build/bgo_tile/bgo_tile_$(corner).lib)
abstract-tile: $(TILE_VIEWS)

# The views are redone when the database or the script changes, and the top, whose synthesis and
# floorplan read them, follows only when their content changes.
SUM_INPUTS_bgo_tile/views := flow/scripts/abstract.tcl
SUM_INPUTS_bgo_top/views := flow/scripts/abstract.tcl
build/bgo_tile/interface/bgo_tile.lef build/bgo_tile/interface/bgo_tile_slow.lib &: build/bgo_tile/placed.odb \
    build/bgo_tile/views.sum
	LEVEL=bgo_tile STAGE_INPUT=placed CORNERS=slow VIEW_DIR=build/bgo_tile/interface $(OPENROAD) \
	  flow/scripts/abstract.tcl 2>&1 | tee build/bgo_tile/abstract_interface.log

# views of a final level, the layout view with the slow timing view
define views
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib &: build/$(1)/final.odb build/$(1)/views.sum
	LEVEL=$(1) STAGE_INPUT=final CORNERS=slow $$(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee build/$(1)/abstract_slow.log

build/$(1)/$(1)_typical.lib: build/$(1)/final.odb build/$(1)/views.sum
	LEVEL=$(1) STAGE_INPUT=final CORNERS=typical $$(OPENROAD) flow/scripts/abstract.tcl 2>&1 \
	  | tee build/$(1)/abstract_typical.log

build/$(1)/$(1)_fast.lib: build/$(1)/final.odb build/$(1)/views.sum
	LEVEL=$(1) STAGE_INPUT=final CORNERS=fast $$(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee build/$(1)/abstract_fast.log
endef
$(eval $(call views,bgo_tile))
$(eval $(call views,bgo_top))

SUM_INPUTS_bgo_top/tile_views := $(TILE_VIEWS)
build/bgo_top/tile_views.sum: $(TILE_VIEWS)
build/bgo_top/floorplan.odb: build/bgo_top/tile_views.sum

# the top's chains are balanced against the tile's
build/bgo_top/stitch.odb: build/bgo_tile/placed.odb

# IR feed points of the top, the bumps over its M9 straps
SUM_INPUTS_bgo_top/bumps := flow/scripts/bumps.tcl
signoff/bgo_top.bumps.toml: build/bgo_top/pdn.odb build/bgo_top/bumps.sum
	$(OPENROAD) flow/scripts/bumps.tcl 2>&1 | tee build/bgo_top/bumps.log

# GDS by KLayout, the top with the tile's
SUM_INPUTS_bgo_tile/gds := flow/scripts/gds.sh
SUM_INPUTS_bgo_top/gds := flow/scripts/gds.sh
build/%/final.gds: build/%/final.odb build/%/gds.sum
	flow/scripts/gds.sh $*

build/bgo_top/final.gds: build/bgo_tile/final.gds

# placed timing in each sign-off mode, one session a mode
timing-tile timing-top: timing-%: build/bgo_%/placed.odb flow/scripts/report_timing.tcl
	for mode in func shift; do \
	  LEVEL=bgo_$* STAGE_INPUT=placed SIGNOFF_MODE=$$mode $(OPENROAD) flow/scripts/report_timing.tcl 2>&1 \
	    | tee build/bgo_$*/timing_$$mode.log; \
	done

# timing of each stage from placement on, in both sign-off modes, one session a mode
# The summary lines of every stage are gathered in build/LEVEL/stage_timing.txt.
STAGES_bgo_tile := placed cts grt routed eco final
STAGES_bgo_top := placed cts grt routed eco eco2 fix swap final
.PHONY: stage-timing
stage-timing: build/bgo_tile/stage_timing.txt build/bgo_top/stage_timing.txt

build/%/stage_timing.txt: build/%/final.odb flow/scripts/stage_timing.tcl
	mkdir -p build/$*/stage_timing
	for stage in $(STAGES_$*); do \
	  for mode in func shift; do \
	    LEVEL=$* STAGE_INPUT=$$stage SIGNOFF_MODE=$$mode $(OPENROAD) flow/scripts/stage_timing.tcl \
	      > build/$*/stage_timing/$${stage}_$$mode.log 2>&1; \
	    grep -h '^stage_timing:' build/$*/stage_timing/$${stage}_$$mode.log; \
	  done; \
	done > $@.new
	test $$(wc -l < $@.new) -eq $$(( $(words $(STAGES_$*)) * 2 ))
	mv $@.new $@

# floorplan and scan targets, on the placed database
check-floorplan-tile: build/bgo_tile/placed.odb
	LEVEL=bgo_tile CHECK_STAGE=placed $(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 \
	  | tee build/bgo_tile/check_floorplan.log

check-floorplan-top: build/bgo_top/placed.odb
	LEVEL=bgo_top CHECK_STAGE=placed $(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 \
	  | tee build/bgo_top/check_floorplan.log

# CI: the tile through global placement. The stages stop on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an open supply, and the floorplan check runs on the result.
ci-flow: build/bgo_tile/stitch.odb
	LEVEL=bgo_tile CHECK_STAGE=stitch $(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 \
	  | tee build/bgo_tile/check_floorplan.log

# layout pictures of the placed levels, cells coloured by module
images: doc/images/bgo_tile_placed.png doc/images/bgo_top_placed.png

doc/images/%_placed.png: build/%/placed.odb flow/scripts/image.tcl flow/scripts/image.py
	LEVEL=$* $(OPENROAD) flow/scripts/image.tcl
	$(PYTHON_EXE) flow/scripts/image.py build/$*/placed_boxes.txt $@

clean-tile:
	rm -rf build/bgo_tile
clean-top:
	rm -rf build/bgo_top

# hand-off views of each level: GDS, LEF, Liberty at each corner, netlist, parasitics, the constraints of
# each sign-off mode as the timer holds them on the final database, and a manifest
# tags are left out, since a name such as v1.0-7-g7920866 is no commit id
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=7 --exclude '*')
HANDOFF_RUN ?= handoff

.PHONY: handoff
handoff: $(foreach level,bgo_tile bgo_top,build/handoff/$(level)/.done)

# The hand-off is written again for each new commit, since its manifest names the commit.
build/handoff/commit: FORCE
	@mkdir -p $(dir $@)
	@echo $(HANDOFF_COMMIT) $(HANDOFF_RUN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define handoff
SUM_INPUTS_$(1)/handoff := flow/constraints/$(1).sdc flow/scripts/handoff_sdc.tcl flow/scripts/handoff_manifest.py
build/handoff/$(1)/.done: build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.spef build/$(1)/$(1).lef \
    build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib build/$(1)/handoff.sum \
    build/handoff/commit
	rm -rf build/handoff/$(1)
	mkdir -p build/handoff/$(1)
	cp build/$(1)/final.gds build/handoff/$(1)/$(1).gds
	cp build/$(1)/final.v build/handoff/$(1)/$(1).v
	cp build/$(1)/final.spef build/handoff/$(1)/$(1).spef
	cp build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib build/handoff/$(1)/
	for mode in func shift; do \
	  LEVEL=$(1) STAGE_INPUT=final SIGNOFF_MODE=$$$$mode HANDOFF_SDC=build/handoff/$(1)/$(1)_$$$$mode.sdc \
	    $$(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 | tee build/$(1)/handoff_sdc_$$$$mode.log; \
	done
	$$(PYTHON_EXE) flow/scripts/handoff_manifest.py build/handoff/$(1) $$(HANDOFF_COMMIT) $$(HANDOFF_RUN)
	touch $$@
endef
$(eval $(call handoff,bgo_tile))
$(eval $(call handoff,bgo_top))

build/%/final.v build/%/final.spef: build/%/final.odb
	@test -s $@

# the final top with its cells coloured by module, small, for the README
doc/images/bgo_top_modules.png: build/bgo_top/final.odb flow/scripts/image.tcl flow/scripts/image.py
	LEVEL=bgo_top IMAGE_STAGE=final $(OPENROAD) flow/scripts/image.tcl
	$(PYTHON_EXE) flow/scripts/image.py build/bgo_top/final_boxes.txt $@ 800 520

# routed layout pictures, from the GDS
routed-images: doc/images/bgo_tile_routed.png doc/images/bgo_top_routed.png doc/images/bgo_top_modules.png

doc/images/%_routed.png: build/%/final.gds flow/scripts/layout_image.py
	$(PYTHON_EXE) flow/scripts/layout_image.py $< $@

# sign-off of every level from a clean checkout, then the project's own checks
# The own checks all run, and the target fails at the end if any of them failed.
SIGNOFF_RUN_JOBS ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which later runs are compared with
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-tile signoff-top own-checks
# A level that fails sign-off leaves its status and lets the other runs and the own checks go on.
# The own checks read the sign-off reports (the IR sum), so they run after both sign-offs, also under -j.
signoff: signoff-tile signoff-top
	@failed=0; $(MAKE) --no-print-directory own-checks || failed=1; \
	for level in bgo_tile bgo_top; do \
	  test "$$(cat build/signoff-$$level.status)" = 0 || { echo "sign-off of $$level failed"; failed=1; }; \
	done; \
	exit $$failed

signoff-tile: build/bgo_tile/final.gds build/bgo_tile/final.odb
	set +e; signoff run signoff/bgo_tile.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-bgo_tile.log; \
	  echo $${PIPESTATUS[0]} > build/signoff-bgo_tile.status

signoff-top: signoff-tile build/bgo_top/final.gds build/bgo_top/final.odb handoff
	set +e; signoff run signoff/bgo_top.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-bgo_top.log; \
	  echo $${PIPESTATUS[0]} > build/signoff-bgo_top.status

own-checks: build/bgo_top/final.odb build/bgo_tile/final.odb build/bgo_top/placed.odb build/bgo_tile/placed.odb
	mkdir -p build/checks; failed=0; \
	for level in bgo_tile bgo_top; do \
	  LEVEL=$$level CHECK_STAGE=placed $(OPENROAD) flow/scripts/check_floorplan.tcl > build/checks/floorplan_$$level.log 2>&1 \
	    || failed=1; \
	  grep -E '^(FAIL|check_floorplan:)' build/checks/floorplan_$$level.log || failed=1; \
	done; \
	sta -no_init -exit flow/checks/flat_timing.tcl 2>&1 | tee build/checks/flat_timing.log | grep -E '^(PASS|FAIL)' || failed=1; \
	sta -no_init -exit flow/checks/clock_insertion.tcl 2>&1 | tee build/checks/clock_insertion.log | grep -E '^(PASS|FAIL)' || failed=1; \
	CLOCK_CORNER=fast sta -no_init -exit flow/checks/clock_insertion.tcl 2>&1 | tee build/checks/clock_insertion_fast.log \
	  | grep -E '^(PASS|FAIL)' || failed=1; \
	$(PYTHON_EXE) flow/checks/tile_table.py build/checks/flat_timing.log build/checks/clock_insertion.log \
	  build/checks/clock_insertion_fast.log > build/checks/tiles.rst || failed=1; \
	flow/checks/scan_shift.sh || failed=1; \
	flow/checks/fourstate.sh || failed=1; \
	DESIGN=build/bgo_tile/final.odb openroad -no_init -exit flow/checks/vt_share.tcl 2>&1 | grep -E '^(PASS|FAIL)' || failed=1; \
	DESIGN=build/bgo_top/final.odb openroad -no_init -exit flow/checks/vt_share.tcl 2>&1 | grep -E '^(PASS|FAIL)' || failed=1; \
	openroad -no_init -exit flow/checks/tile_outline.tcl 2>&1 | grep -E '^(PASS|FAIL)' || failed=1; \
	$(PYTHON_EXE) flow/checks/ir_sum.py || failed=1; \
	grep -h '^FAIL' build/checks/*.log && failed=1; \
	exit $$failed

# verification
SIGNOFF_JOBS ?= 12

.PHONY: test ci test-model test-unit test-bench test-mutants test-checks early-tile early-top

test-model:
	python3 -m unittest discover -s model
	python3 model/gen_cases.py --check

test-unit:
	tb/unit/arith_tb_run.sh
	tb/unit/tile_tb_run.sh
	tb/unit/factor_tb_run.sh
	tb/unit/ahb_cdc_tb_run.sh

test-bench:
	signoff run signoff/bgo_top.toml --only lock,design,bench,coverage --out build/signoff-ci/bgo_top -j $(SIGNOFF_JOBS)
	signoff run signoff/bgo_tile.toml --only lock,design,bench --out build/signoff-ci/bgo_tile -j $(SIGNOFF_JOBS)

test-mutants:
	signoff run signoff/bgo_top.toml --only mutants --out build/signoff-ci/bgo_top-mutants -j $(SIGNOFF_JOBS)

test-checks:
	flow/checks/fourstate.sh
	flow/checks/lanes1.sh

early-tile: build/bgo_tile/global_place.odb
	signoff run signoff/bgo_tile.toml --early build/bgo_tile/global_place.odb --out build/signoff-ci/bgo_tile-early -j $(SIGNOFF_JOBS)

early-top: build/bgo_top/synth.v
	signoff run signoff/bgo_top.toml --early build/bgo_top/synth.v --out build/signoff-ci/bgo_top-early -j $(SIGNOFF_JOBS)

test: test-model test-unit test-bench test-mutants test-checks

ci: test ci-flow early-tile early-top
