# Cluster flow rules

cluster_dir := build/bcg_cluster
cluster_views := $(cluster_dir)/lane
cluster_env := DESIGN=bcg_cluster OUT_DIR=$(cluster_dir) LANE_VIEW_DIR=$(cluster_views)
cluster_common := flow/platform.tcl flow/load.tcl flow/bcg_cluster/settings.tcl
cluster_rtl := $(filter-out rtl/bcg_lane.v,$(sort $(wildcard rtl/*.v)))

# The lane views come from the lane's latest database: the placed one until it is routed
# The cluster rules read that database but never build it, so that a cluster run cannot start
# the lane's stages in the lane's folder. Run the lane first.
cluster_lane_db ?= build/bcg_lane/6_place.odb

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-pdn cluster-pins \
	cluster-global-place cluster-place cluster-check ci-cluster clean-cluster

cluster-views: $(cluster_views)/bcg_lane_SS.lib $(cluster_views)/bcg_lane_TT.lib \
	$(cluster_views)/bcg_lane_FF.lib
cluster-synth: $(cluster_dir)/1_synth.v
cluster-floorplan: $(cluster_dir)/2_floorplan.odb
cluster-pdn: $(cluster_dir)/3_pdn.odb
cluster-pins: $(cluster_dir)/4_pins.odb
cluster-global-place: $(cluster_dir)/5_global_place.odb
cluster-place: $(cluster_dir)/6_place.odb

# Early lane abstract and timing views, one corner a session
# The flow reads the slow and fast views, and sign-off also wants a typical one.
$(cluster_dir)/stamps/views: FORCE
	@test -f $(cluster_lane_db) || { echo "make: $(cluster_lane_db) is missing, place the lane first"; exit 1; }
	$(call content_stamp,$@,$(cluster_lane_db) flow/views.tcl constraints/bcg_lane.func.sdc \
	    flow/platform.tcl flow/bcg_lane/settings.tcl flow/bcg_lane/backend.tcl)

$(cluster_views)/bcg_lane_SS.lib: $(cluster_dir)/stamps/views
	$(call run_stage,views_SS,$@,$(lane_env) CORNER=SS VIEW_DIR=$(cluster_views) VIEW_DB=$(cluster_lane_db),$(openroad) flow/views.tcl)

$(cluster_views)/bcg_lane_TT.lib: $(cluster_dir)/stamps/views
	$(call run_stage,views_TT,$@,$(lane_env) CORNER=TT VIEW_DIR=$(cluster_views) VIEW_DB=$(cluster_lane_db),$(openroad) flow/views.tcl)

$(cluster_views)/bcg_lane_FF.lib: $(cluster_dir)/stamps/views
	$(call run_stage,views_FF,$@,$(lane_env) CORNER=FF VIEW_DIR=$(cluster_views) VIEW_DB=$(cluster_lane_db),$(openroad) flow/views.tcl)

# The slow session writes the abstract too
$(cluster_views)/bcg_lane.lef: $(cluster_views)/bcg_lane_SS.lib

# Synthesis, with the lane as a black box
$(cluster_dir)/stamps/synth: FORCE
	$(call content_stamp,$@,$(cluster_rtl) rtl/bcg_lane.v flow/synth.tcl flow/platform.tcl \
	    flow/bcg_cluster/settings.tcl)

$(cluster_dir)/1_synth.v: $(cluster_dir)/stamps/synth
	$(call run_stage,synth,$@,$(cluster_env) RTL_FILES="$(cluster_rtl)",yosys -c flow/synth.tcl)

# Floorplan, power grid and pins
$(cluster_dir)/stamps/floorplan: $(cluster_dir)/1_synth.v $(cluster_views)/bcg_lane.lef \
	    $(cluster_views)/bcg_lane_FF.lib FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) flow/floorplan.tcl flow/bcg_cluster/macros.tcl \
	    flow/bcg_cluster/regions.tcl flow/scan_swap.tcl constraints/bcg_cluster.func.sdc \
	    $(cluster_common))

$(cluster_dir)/2_floorplan.odb: $(cluster_dir)/stamps/floorplan
	$(call run_stage,floorplan,$@,$(cluster_env),$(openroad) flow/floorplan.tcl)

$(cluster_dir)/stamps/pdn: $(cluster_dir)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< flow/pdn.tcl flow/bcg_cluster/pdn.tcl $(cluster_common))

$(cluster_dir)/3_pdn.odb: $(cluster_dir)/stamps/pdn
	$(call run_stage,pdn,$@,$(cluster_env),$(openroad) flow/pdn.tcl)

$(cluster_dir)/stamps/pins: $(cluster_dir)/3_pdn.odb FORCE
	$(call content_stamp,$@,$< flow/pins.tcl flow/bcg_cluster/pins.tcl $(cluster_common))

$(cluster_dir)/4_pins.odb: $(cluster_dir)/stamps/pins
	$(call run_stage,pins,$@,$(cluster_env),$(openroad) flow/pins.tcl)

# Placement, timed through both lane views
$(cluster_dir)/stamps/global_place: $(cluster_dir)/4_pins.odb $(cluster_views)/bcg_lane_SS.lib \
	    $(cluster_views)/bcg_lane_FF.lib FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) flow/global_place.tcl flow/scan_stitch.tcl \
	    constraints/bcg_cluster.func.sdc $(cluster_common))

$(cluster_dir)/5_global_place.odb: $(cluster_dir)/stamps/global_place
	$(call run_stage,global_place,$@,$(cluster_env),$(openroad) flow/global_place.tcl)

$(cluster_dir)/stamps/place: $(cluster_dir)/5_global_place.odb FORCE
	$(call content_stamp,$@,$< flow/place.tcl flow/cell_report.tcl \
	    constraints/bcg_cluster.func.sdc $(cluster_common))

$(cluster_dir)/6_place.odb: $(cluster_dir)/stamps/place
	$(call run_stage,place,$@,$(cluster_env),$(openroad) flow/place.tcl)

# Floorplan and scan targets on the placed cluster
cluster-check: $(cluster_dir)/6_place.odb
	$(cluster_env) CHECK_DB=$< $(openroad) flow/check_floorplan.tcl

# Cluster through global placement, with the flow's own checks
ci-cluster: $(cluster_dir)/5_global_place.odb
	for mode in func shift; do MODE=$$mode $(cluster_env) CHECK_DB=$< $(openroad) flow/ci_check.tcl || exit 1; done
	$(cluster_env) CHECK_DB=$< $(openroad) flow/check_floorplan.tcl

clean-cluster:
	rm -rf $(cluster_dir)
