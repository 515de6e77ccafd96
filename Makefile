# Culcairn-BCG build

SHELL := /bin/bash

openroad := openroad -no_init -threads 4 -exit

.PHONY: FORCE lane-synth lane-floorplan lane-pdn lane-pins lane-global-place lane-place \
	lane-check ci-lane ci clean-lane ci-signoff ci-crossbar ci-port ci-early-lane ci-early-cluster \
	xcheck survivors scan-lane scan-final targets flat-timing handoff views-check images hold-buffers signoff

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so
# a stage reruns when the content of its inputs changes and not when their dates do.
define content_stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "make: inputs of $(basename $(notdir $(1))) changed"; fi
endef

# Run one stage, timed, with its log
# The old output goes first, so a failed stage leaves nothing that looks current.
define run_stage
	@mkdir -p $(dir $(2))logs
	rm -f $(2)
	$(3) /usr/bin/time -f '$(1) %e s %M kB' -o $(dir $(2))logs/$(1).time $(4) > $(dir $(2))logs/$(1).log 2>&1 \
	    || { tail -20 $(dir $(2))logs/$(1).log; exit 1; }
	@cat $(dir $(2))logs/$(1).time
endef

# Lane
lane_dir := build/bcg_lane
lane_env := DESIGN=bcg_lane OUT_DIR=$(lane_dir)
lane_common := flow/platform.tcl flow/load.tcl flow/bcg_lane/settings.tcl

# Synthesis reads every RTL file and keeps what the lane instantiates
lane_rtl := $(sort $(wildcard rtl/*.v))

lane-synth: $(lane_dir)/1_synth.v
lane-floorplan: $(lane_dir)/2_floorplan.odb
lane-pdn: $(lane_dir)/3_pdn.odb
lane-pins: $(lane_dir)/4_pins.odb
lane-global-place: $(lane_dir)/5_global_place.odb
lane-place: $(lane_dir)/6_place.odb

$(lane_dir)/stamps/synth: FORCE
	$(call content_stamp,$@,$(lane_rtl) flow/synth.tcl flow/platform.tcl flow/bcg_lane/settings.tcl)

$(lane_dir)/1_synth.v: $(lane_dir)/stamps/synth
	$(call run_stage,synth,$@,$(lane_env) RTL_FILES="$(lane_rtl)",yosys -c flow/synth.tcl)

$(lane_dir)/stamps/floorplan: $(lane_dir)/1_synth.v FORCE
	$(call content_stamp,$@,$< flow/floorplan.tcl flow/bcg_lane/macros.tcl flow/scan_swap.tcl \
	    constraints/bcg_lane.func.sdc $(lane_common))

$(lane_dir)/2_floorplan.odb: $(lane_dir)/stamps/floorplan
	$(call run_stage,floorplan,$@,$(lane_env),$(openroad) flow/floorplan.tcl)

$(lane_dir)/stamps/pdn: $(lane_dir)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< flow/pdn.tcl flow/bcg_lane/pdn.tcl $(lane_common))

$(lane_dir)/3_pdn.odb: $(lane_dir)/stamps/pdn
	$(call run_stage,pdn,$@,$(lane_env),$(openroad) flow/pdn.tcl)

$(lane_dir)/stamps/pins: $(lane_dir)/3_pdn.odb FORCE
	$(call content_stamp,$@,$< flow/pins.tcl flow/bcg_lane/pins.tcl $(lane_common))

$(lane_dir)/4_pins.odb: $(lane_dir)/stamps/pins
	$(call run_stage,pins,$@,$(lane_env),$(openroad) flow/pins.tcl)

$(lane_dir)/stamps/global_place: $(lane_dir)/4_pins.odb FORCE
	$(call content_stamp,$@,$< flow/global_place.tcl flow/scan_stitch.tcl \
	    constraints/bcg_lane.func.sdc $(lane_common))

$(lane_dir)/5_global_place.odb: $(lane_dir)/stamps/global_place
	$(call run_stage,global_place,$@,$(lane_env),$(openroad) flow/global_place.tcl)

$(lane_dir)/stamps/place: $(lane_dir)/5_global_place.odb FORCE
	$(call content_stamp,$@,$< flow/place.tcl flow/cell_report.tcl \
	    constraints/bcg_lane.func.sdc $(lane_common))

$(lane_dir)/6_place.odb: $(lane_dir)/stamps/place
	$(call run_stage,place,$@,$(lane_env),$(openroad) flow/place.tcl)

# Floorplan and scan targets on the placed lane
lane-check: $(lane_dir)/6_place.odb
	$(lane_env) CHECK_DB=$< $(openroad) flow/check_floorplan.tcl

# Lane through global placement, with the flow's own checks
ci-lane: $(lane_dir)/5_global_place.odb
	for mode in func shift; do MODE=$$mode $(lane_env) CHECK_DB=$< $(openroad) flow/ci_check.tcl || exit 1; done
	$(lane_env) CHECK_DB=$< $(openroad) flow/check_floorplan.tcl

clean-lane:
	rm -rf $(lane_dir)

# Cluster
-include flow/bcg_cluster/rules.mk

# Back end
-include flow/backend.mk

# Sign-off checks that need only the sources
ci-signoff:
	signoff run signoff/bcg_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# Crossbar latency for every lane and bank
ci-crossbar:
	tests/crossbar/run.sh

# Constraints and taps of each level before routing
ci-early-lane: $(lane_dir)/5_global_place.odb
	signoff run signoff/bcg_lane.toml --early $< --out build/signoff/early_lane

ci-early-cluster: $(cluster_dir)/1_synth.v
	signoff run signoff/bcg_cluster.toml --early $< --out build/signoff/early_cluster

# Input port checks bound into the cluster testbench, on rtl/ and on each listed fault
ci-port:
	python3 tests/port/run.py --jobs 3

ci: ci-signoff ci-crossbar ci-port ci-lane ci-early-lane ci-early-cluster

# Own checks
xcheck:
	tests/xcheck/run.sh

# Listed mutant survivors, each applied by hand to a copy of the RTL and run through the benches
survivors:
	python3 tests/survivors/run_survivors.py --jobs 2

scan-lane: $(lane_dir)/6_place.odb
	tests/scan/run.sh bcg_lane $<

# Flat timing of both levels, with each level alone to compare
# Each session times one level, mode and corner from the final netlists and SPEF, which this
# target reads but never builds. The target fails on a negative worst slack or a violating
# endpoint, in setup or hold, in any session, and the sessions of each level alone are held to
# that as the flat ones are.
flat_dir := build/flat_timing
flat_sessions := $(foreach level,flat lane cluster,$(foreach mode,func shift,$(foreach corner,SS FF, \
	$(flat_dir)/$(level)_$(mode)_$(corner).txt)))

flat-timing:
	rm -rf $(flat_dir)
	$(MAKE) -j4 $(flat_sessions)
	tclsh flow/flat_summary.tcl $(flat_dir)

$(flat_dir)/%.txt:
	@mkdir -p $(flat_dir)
	@echo "flat-timing: $*"
	@LEVEL=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)) \
	    sta -no_init -exit flow/flat_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@mv $@.log $@
	@grep "^figure setup_all_worst\|^figure hold_all_worst" $@ | sed "s/^figure/flat-timing: $*/"

# Scan shift through the routed netlists, the cluster's through all four lanes
scan-final: $(lane_dir)/final.v $(cluster_dir)/final.v
	SCAN_WORK=build/scan/bcg_lane_final tests/scan/run.sh bcg_lane $(lane_dir)/final.v
	SCAN_WORK=build/scan/bcg_cluster_final tests/scan/run.sh bcg_cluster $(cluster_dir)/final.v $(lane_dir)/final.v

# Floorplan, layer, Vt and scan targets on the finished layouts
targets: $(lane_dir)/final.odb $(cluster_dir)/final.odb
	$(lane_env) CHECK_DB=$(lane_dir)/final.odb $(openroad) flow/check_floorplan.tcl
	$(cluster_backend_env) CHECK_DB=$(cluster_dir)/final.odb $(openroad) flow/check_floorplan.tcl

# Hold buffers of both finished layouts by driver, register pin and class, against the targets
# Scan links may keep a tenth of release 1.1's hold buffers (4,047 a lane and 2,803 in the
# cluster), and each NoC input at most two hold cells.
hold-buffers:
	@mkdir -p build/logs
	$(lane_env) SCAN_LINK_LIMIT=405 CHECK_DB=$(lane_dir)/final.odb $(openroad) flow/hold_buffers.tcl \
	    > build/logs/hold_buffers_lane.txt 2>&1; rc=$$?; grep "^Hold buffers" build/logs/hold_buffers_lane.txt; exit $$rc
	$(cluster_backend_env) SCAN_LINK_LIMIT=280 NOC_CELL_LIMIT=2 CHECK_DB=$(cluster_dir)/final.odb $(openroad) \
	    flow/hold_buffers.tcl > build/logs/hold_buffers_cluster.txt 2>&1; rc=$$?; \
	    grep "^Hold buffers" build/logs/hold_buffers_cluster.txt; exit $$rc

# Hand-off views against each level's own timing
# Every level, mode and corner is timed in a session of its own on the finished layout, the
# cluster through the lane's views, and then in a second session from the level's view. The
# own session finds the register that the port budgets count from, and the view session reads
# its clock arrival. The results are named as targets, or make would delete the own ones as
# intermediates before the summary reads them. Other views can be checked by naming their
# folders, for example views_check_lane=OTHER/bcg_lane/views views_check_dir=build/views_check_other.
views_check_dir ?= build/views_check
views_check_lane ?= build/bcg_lane/views
views_check_cluster ?= build/bcg_cluster/views
views_check_sessions := $(foreach level,bcg_lane bcg_cluster,$(foreach mode,func shift,\
	$(foreach corner,SS TT FF,$(level).$(mode).$(corner))))
views_check_env = LEVEL=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) CORNER=$(word 3,$(subst ., ,$*)) \
	WORK_DIR=$(views_check_dir) LANE_VIEWS=$(views_check_lane) \
	VIEWS=$(if $(filter bcg_lane.%,$*),$(views_check_lane),$(views_check_cluster))

views-check:
	rm -rf $(views_check_dir)
	/usr/bin/time -f 'views-check: sessions %e s' $(MAKE) -j4 \
	    $(foreach session,$(views_check_sessions),$(views_check_dir)/$(session).own.txt $(views_check_dir)/$(session).view.txt)
	tclsh flow/views_summary.tcl $(views_check_dir)

$(views_check_dir)/%.own.txt:
	@mkdir -p $(views_check_dir)
	@echo "views-check: own $*"
	@$(views_check_env) SIDE=own openroad -no_init -threads 2 -exit flow/check_views.tcl \
	    > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@mv $@.log $@

$(views_check_dir)/%.view.txt: $(views_check_dir)/%.own.txt
	@echo "views-check: view $*"
	@$(views_check_env) SIDE=view sta -no_init -threads 2 -exit flow/check_views.tcl \
	    > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@mv $@.log $@

# Floorplan pictures of the finished lane and cluster
# The cluster's stream holds the lane's layout, and the shapes come from both databases.
image_dir ?= runs/images

images:
	@for file in $(lane_dir)/final.gds $(lane_dir)/final.odb $(cluster_dir)/final.gds $(cluster_dir)/final.odb; do \
	    test -s $$file || { echo "images: $$file is missing"; exit 1; }; done
	BUILD_DIR=build SHAPES_DIR=build/images $(openroad) flow/layout_shapes.tcl
	$${PYTHON_EXE:-python3} flow/layout_images.py --build build --shapes build/images --out $(image_dir)

# Typical lane view, which sign-off reads beside the slow and fast ones
$(lane_view_dir)/bcg_lane_TT.lib: $(lane_dir)/stamps/views
	$(call run_stage,views_TT,$@,$(lane_env) CORNER=TT,$(openroad) flow/views.tcl)

# Hand-off set for chip integration
# Each level's stream, abstract, timing views, netlist and extracted wires, its constraints as
# sign-off reads them in each mode and corner, the flat timing report and a checksum list. The
# target collects finished files and builds none of them, so a missing one stops it.
handoff_dir := build/handoff
handoff_lane := $(lane_dir)/final.gds $(lane_dir)/final.odb $(lane_dir)/final.spef \
	$(lane_view_dir)/bcg_lane.lef $(lane_view_dir)/bcg_lane.v \
	$(foreach corner,SS TT FF,$(lane_view_dir)/bcg_lane_$(corner).lib)
handoff_cluster := $(cluster_dir)/final.gds $(cluster_dir)/final.odb $(cluster_dir)/final.spef \
	$(cluster_dir)/views/bcg_cluster.lef $(cluster_dir)/views/bcg_cluster.v \
	$(foreach corner,SS TT FF,$(cluster_dir)/views/bcg_cluster_$(corner).lib)

handoff:
	@for file in $(handoff_lane) $(handoff_cluster) $(flat_dir)/summary.txt; do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/bcg_lane $(handoff_dir)/bcg_cluster
	cp $(lane_dir)/final.gds $(handoff_dir)/bcg_lane/bcg_lane.gds
	cp $(lane_dir)/final.spef $(handoff_dir)/bcg_lane/bcg_lane.spef
	cp $(lane_view_dir)/bcg_lane.lef $(lane_view_dir)/bcg_lane.v $(lane_view_dir)/bcg_lane_*.lib \
	    $(handoff_dir)/bcg_lane/
	cp $(cluster_dir)/final.gds $(handoff_dir)/bcg_cluster/bcg_cluster.gds
	cp $(cluster_dir)/final.spef $(handoff_dir)/bcg_cluster/bcg_cluster.spef
	cp $(cluster_dir)/views/bcg_cluster.lef $(cluster_dir)/views/bcg_cluster.v \
	    $(cluster_dir)/views/bcg_cluster_*.lib $(handoff_dir)/bcg_cluster/
	for level in bcg_lane bcg_cluster; do for mode in func shift; do for corner in SS TT FF; do \
	    name=$(handoff_dir)/$$level/$${level}_$$corner.$$mode; \
	    DESIGN=$$level OUT_DIR=build/$$level LANE_VIEW_DIR=$(lane_view_dir) MODE=$$mode CORNER=$$corner \
	    SDC_FILE=$$name.sdc $(openroad) flow/handoff_sdc.tcl > $$name.log 2>&1 || { tail -5 $$name.log; exit 1; }; \
	    rm $$name.log; done; done; done
	cp $(flat_dir)/summary.txt $(handoff_dir)/flat_timing.txt
	cd $(handoff_dir) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(grep -c . $(handoff_dir)/SHA256SUMS) files in $(handoff_dir)"

# Every level to GDS, then sign-off, the own checks, the hand-off set, its views check and the
# pictures
# A release runs the sign-off with signoff_flags=--release, under which an open item fails.
# The cluster is placed on the routed lane's views. The lane's sign-off run goes on beside the
# cluster's build, and the cluster's run starts once it has ended, since the cluster's run reads
# the lane's verdict and power. Every step runs even when one before it fails, and the target
# fails at the end if any did.
signoff:
	@failed=0; \
	/usr/bin/time -f 'make signoff: bcg_lane to GDS and views in %e s' \
	    $(MAKE) lane-place lane-backend $(lane_view_dir)/bcg_lane_TT.lib || failed=1; \
	mkdir -p build/logs; \
	( /usr/bin/time -f 'make signoff: bcg_lane sign-off run in %e s' \
	    signoff run signoff/bcg_lane.toml -j 6 $(signoff_flags) > build/logs/signoff_bcg_lane.log 2>&1; \
	    echo $$? > build/logs/signoff_bcg_lane.rc ) & \
	/usr/bin/time -f 'make signoff: bcg_cluster to GDS in %e s' \
	    $(MAKE) cluster-place cluster-backend cluster_lane_db=$(lane_dir)/final.odb || failed=1; \
	wait; \
	tail -n 3 build/logs/signoff_bcg_lane.log; \
	test "$$(cat build/logs/signoff_bcg_lane.rc)" = 0 || failed=1; \
	/usr/bin/time -f 'make signoff: bcg_cluster sign-off run in %e s' \
	    signoff run signoff/bcg_cluster.toml -j 8 $(signoff_flags) || failed=1; \
	$(MAKE) xcheck ci-port scan-final targets hold-buffers flat-timing cluster_lane_db=$(lane_dir)/final.odb || failed=1; \
	$(MAKE) handoff || failed=1; \
	$(MAKE) views-check || failed=1; \
	$(MAKE) images image_dir=build/images || failed=1; \
	exit $$failed
