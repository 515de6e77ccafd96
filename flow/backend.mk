# Back-end flow rules, clock tree to GDS and the hand-off views

# Detailed routing runs on 8 threads, every other stage on 4
openroad_route := openroad -no_init -threads 8 -exit

backend_common := flow/backend.tcl flow/platform.tcl flow/load.tcl flow/scan_reorder.tcl flow/noc_hold.tcl

.PHONY: lane-cts lane-global-route lane-detail-route lane-finish lane-views lane-backend \
	cluster-cts cluster-global-route cluster-detail-route cluster-eco cluster-finish \
	cluster-handoff-views cluster-backend

# Lane
lane_backend := $(lane_common) $(backend_common) flow/bcg_lane/backend.tcl constraints/bcg_lane.func.sdc
lane_view_dir := $(lane_dir)/views

lane-cts: $(lane_dir)/7_cts.odb
lane-global-route: $(lane_dir)/8_global_route.odb
lane-detail-route: $(lane_dir)/9_detail_route.odb
lane-eco: $(lane_dir)/10_eco.odb
lane-finish: $(lane_dir)/final.gds
lane-views: $(lane_view_dir)/bcg_lane_SS.lib $(lane_view_dir)/bcg_lane_FF.lib
lane-backend: lane-finish lane-views

$(lane_dir)/stamps/cts: $(lane_dir)/6_place.odb FORCE
	$(call content_stamp,$@,$< flow/cts.tcl $(lane_backend))

$(lane_dir)/7_cts.odb: $(lane_dir)/stamps/cts
	$(call run_stage,cts,$@,$(lane_env),$(openroad) flow/cts.tcl)

$(lane_dir)/stamps/global_route: $(lane_dir)/7_cts.odb FORCE
	$(call content_stamp,$@,$< flow/global_route.tcl $(lane_backend))

$(lane_dir)/8_global_route.odb: $(lane_dir)/stamps/global_route
	$(call run_stage,global_route,$@,$(lane_env),$(openroad) flow/global_route.tcl)

$(lane_dir)/stamps/detail_route: $(lane_dir)/8_global_route.odb FORCE
	$(call content_stamp,$@,$< flow/detail_route.tcl $(lane_backend))

$(lane_dir)/9_detail_route.odb: $(lane_dir)/stamps/detail_route
	$(call run_stage,detail_route,$@,$(lane_env),$(openroad_route) flow/detail_route.tcl)

# Hold repaired again on the routed and extracted wires, as in the cluster
# With the scan chains ordered by clock leaf, a chain's first flop can lie far from its scan
# input's port buffer, and the global-route estimate of that wire read 35 ps where the routed
# wire gives 18 ps: scan_in[1] missed hold by 7.1 ps at SS after routing.
$(lane_dir)/stamps/eco: $(lane_dir)/9_detail_route.odb FORCE
	$(call content_stamp,$@,$< flow/eco.tcl flow/eco_apply.tcl $(lane_backend))

$(lane_dir)/10_eco.odb: $(lane_dir)/stamps/eco
	$(call run_stage,eco,$(lane_dir)/10_eco_cells.txt,$(lane_env),$(openroad) flow/eco.tcl)
	$(call run_stage,eco_apply,$@,$(lane_env),$(openroad) flow/eco_apply.tcl)

# The stream is written last, so the database, DEF, netlist and SPEF come with it
$(lane_dir)/stamps/finish: $(lane_dir)/10_eco.odb FORCE
	$(call content_stamp,$@,$< flow/finish.tcl $(lane_backend))

$(lane_dir)/final.gds: $(lane_dir)/stamps/finish
	$(call run_stage,finish,$@,$(lane_env) ROUTED_DB=10_eco.odb,$(openroad) flow/finish.tcl)

$(lane_dir)/final.odb $(lane_dir)/final.v $(lane_dir)/final.spef: $(lane_dir)/final.gds

# Timing views, one corner a session
# The slow session also writes the abstract and the netlist.
$(lane_dir)/stamps/views: $(lane_dir)/final.gds FORCE
	$(call content_stamp,$@,$(lane_dir)/final.odb $(lane_dir)/final.spef flow/views.tcl \
	    constraints/bcg_lane.func.sdc flow/platform.tcl flow/bcg_lane/settings.tcl)

$(lane_view_dir)/bcg_lane_SS.lib: $(lane_dir)/stamps/views
	$(call run_stage,views_SS,$@,$(lane_env) CORNER=SS,$(openroad) flow/views.tcl)

$(lane_view_dir)/bcg_lane_FF.lib: $(lane_dir)/stamps/views
	$(call run_stage,views_FF,$@,$(lane_env) CORNER=FF,$(openroad) flow/views.tcl)

$(lane_view_dir)/bcg_lane.lef $(lane_view_dir)/bcg_lane.v: $(lane_view_dir)/bcg_lane_SS.lib

# Cluster, on the routed lane's views
cluster_backend_env := DESIGN=bcg_cluster OUT_DIR=$(cluster_dir) LANE_VIEW_DIR=$(lane_view_dir)
cluster_backend := $(cluster_common) $(backend_common) flow/bcg_cluster/backend.tcl \
	constraints/bcg_cluster.func.sdc $(lane_view_dir)/bcg_lane_SS.lib $(lane_view_dir)/bcg_lane_FF.lib

cluster-cts: $(cluster_dir)/7_cts.odb
cluster-global-route: $(cluster_dir)/8_global_route.odb
cluster-detail-route: $(cluster_dir)/9_detail_route.odb
cluster-finish: $(cluster_dir)/final.gds
cluster-handoff-views: $(cluster_dir)/views/bcg_cluster_SS.lib $(cluster_dir)/views/bcg_cluster_TT.lib \
	$(cluster_dir)/views/bcg_cluster_FF.lib
cluster-backend: cluster-finish cluster-handoff-views

$(cluster_dir)/stamps/cts: $(cluster_dir)/6_place.odb $(lane_view_dir)/bcg_lane_SS.lib \
	    $(lane_view_dir)/bcg_lane_FF.lib FORCE
	$(call content_stamp,$@,$< flow/cts.tcl $(cluster_backend))

$(cluster_dir)/7_cts.odb: $(cluster_dir)/stamps/cts
	$(call run_stage,cts,$@,$(cluster_backend_env),$(openroad) flow/cts.tcl)

$(cluster_dir)/stamps/global_route: $(cluster_dir)/7_cts.odb FORCE
	$(call content_stamp,$@,$< flow/global_route.tcl $(cluster_backend))

$(cluster_dir)/8_global_route.odb: $(cluster_dir)/stamps/global_route
	$(call run_stage,global_route,$@,$(cluster_backend_env),$(openroad) flow/global_route.tcl)

$(cluster_dir)/stamps/detail_route: $(cluster_dir)/8_global_route.odb FORCE
	$(call content_stamp,$@,$< flow/detail_route.tcl $(cluster_backend))

$(cluster_dir)/9_detail_route.odb: $(cluster_dir)/stamps/detail_route
	$(call run_stage,detail_route,$@,$(cluster_backend_env),$(openroad_route) flow/detail_route.tcl)

# Hold repaired again on the routed and extracted wires, by moving cells on the short paths
# to a slower Vt of the same footprint, so that no wire changes
# Routing moved the cluster's shortest scan and port paths by up to 11 ps past the margin
# kept at global route.
cluster-eco: $(cluster_dir)/10_eco.odb

# The first step times the routed wires and lists the cells, and the second moves them on the
# routed database as written, since extraction drops the router's patches from memory.
$(cluster_dir)/stamps/eco: $(cluster_dir)/9_detail_route.odb FORCE
	$(call content_stamp,$@,$< flow/eco.tcl flow/eco_apply.tcl $(cluster_backend))

$(cluster_dir)/10_eco.odb: $(cluster_dir)/stamps/eco
	$(call run_stage,eco,$(cluster_dir)/10_eco_cells.txt,$(cluster_backend_env),$(openroad) flow/eco.tcl)
	$(call run_stage,eco_apply,$@,$(cluster_backend_env),$(openroad) flow/eco_apply.tcl)

# The lane's stream is merged into the cluster's
$(cluster_dir)/stamps/finish: $(cluster_dir)/10_eco.odb $(lane_dir)/final.gds FORCE
	$(call content_stamp,$@,$< $(lane_dir)/final.gds flow/finish.tcl $(cluster_backend))

$(cluster_dir)/final.gds: $(cluster_dir)/stamps/finish
	$(call run_stage,finish,$@,$(cluster_backend_env) ROUTED_DB=10_eco.odb,$(openroad) flow/finish.tcl)

$(cluster_dir)/final.odb $(cluster_dir)/final.v $(cluster_dir)/final.spef: $(cluster_dir)/final.gds

# The cluster's own views for chip integration, one corner a session, read through the lane's
# views of the same corner
$(cluster_dir)/stamps/handoff_views: $(cluster_dir)/final.gds $(lane_view_dir)/bcg_lane_TT.lib FORCE
	$(call content_stamp,$@,$(cluster_dir)/final.odb $(cluster_dir)/final.spef flow/views.tcl \
	    $(lane_view_dir)/bcg_lane_SS.lib $(lane_view_dir)/bcg_lane_TT.lib $(lane_view_dir)/bcg_lane_FF.lib \
	    constraints/bcg_cluster.func.sdc flow/platform.tcl flow/bcg_cluster/settings.tcl)

$(cluster_dir)/views/bcg_cluster_SS.lib: $(cluster_dir)/stamps/handoff_views
	$(call run_stage,views_SS,$@,$(cluster_backend_env) CORNER=SS,$(openroad) flow/views.tcl)

$(cluster_dir)/views/bcg_cluster_TT.lib: $(cluster_dir)/stamps/handoff_views
	$(call run_stage,views_TT,$@,$(cluster_backend_env) CORNER=TT,$(openroad) flow/views.tcl)

$(cluster_dir)/views/bcg_cluster_FF.lib: $(cluster_dir)/stamps/handoff_views
	$(call run_stage,views_FF,$@,$(cluster_backend_env) CORNER=FF,$(openroad) flow/views.tcl)

$(cluster_dir)/views/bcg_cluster.lef $(cluster_dir)/views/bcg_cluster.v: $(cluster_dir)/views/bcg_cluster_SS.lib
