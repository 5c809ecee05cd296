include flow/aspp_branch/backend.mk

BACKEND_DIR := $(aspp_branch_DIR)
BACKEND_RESULTS := $(aspp_branch_RESULTS)
BACKEND_SETTINGS := flow/aspp_branch/backend.mk flow/aspp_branch/config.mk $(SDC_aspp_branch)

.PHONY: aspp_branch-cts aspp_branch-route aspp_branch-final aspp_branch-views

# clock tree and its timing repair
$(eval $(call signature,$(BACKEND_DIR)/sig/cts,$(BACKEND_RESULTS)/3_place.odb $(BACKEND_SETTINGS) $(wildcard flow/scripts/cts_*.tcl),aspp_branch))

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_DIR)/sig/cts
	$(call backend_stages,aspp_branch,do-4_1_cts do-4_cts)
	$(call backend_script,aspp_branch,flow/scripts/final_summary.tcl,SUMMARY_STAGE=4_cts)

# global and detailed routing, antennas and fillers
$(eval $(call signature,$(BACKEND_DIR)/sig/route,$(BACKEND_RESULTS)/4_cts.odb $(BACKEND_SETTINGS) $(wildcard flow/scripts/route_*.tcl) flow/scripts/port_budgets.tcl tools/layout_hooks.tcl,aspp_branch))

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_DIR)/sig/route
	$(call backend_stages,aspp_branch,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call backend_script,aspp_branch,flow/scripts/final_summary.tcl,SUMMARY_STAGE=5_1_grt)
	$(call backend_script,aspp_branch,flow/scripts/final_summary.tcl,SUMMARY_STAGE=5_route)

# final database, extraction, DEF and GDS
$(eval $(call signature,$(BACKEND_DIR)/sig/final,$(BACKEND_RESULTS)/5_route.odb $(BACKEND_SETTINGS) $(wildcard flow/scripts/final_*.tcl),aspp_branch))

$(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.gds &: $(BACKEND_DIR)/sig/final
	$(call backend_stages,aspp_branch,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$(call backend_script,aspp_branch,flow/scripts/final_summary.tcl,SUMMARY_STAGE=6_final)
	cp $(BACKEND_RESULTS)/6_final.def $(BACKEND_DIR)/final.def
	cp $(BACKEND_RESULTS)/6_final.gds $(BACKEND_DIR)/final.gds

# views for the top, from the routed partition
# Each corner's Liberty is written in a session of its own, from the
# constraints without driving cells, so that no view takes another
# corner's delays.
$(eval $(call signature,$(BACKEND_DIR)/sig/views,$(BACKEND_DIR)/final.def $(SDC_aspp_branch) flow/scripts/final_views.tcl,$(ABSTRACT_CORNERS)))

$(BACKEND_DIR)/views.done: $(BACKEND_DIR)/sig/views
	@mkdir -p $(VIEWS)
	$(foreach corner,$(ABSTRACT_CORNERS),$(call backend_script,aspp_branch,flow/scripts/final_views.tcl,CORNERS=$(corner) TIMING_MODEL=1 VIEWS_DIR=$(abspath $(VIEWS))) &&) true
	touch $@

aspp_branch-cts: $(BACKEND_RESULTS)/4_cts.odb
aspp_branch-route: $(BACKEND_RESULTS)/5_route.odb
aspp_branch-final: $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.gds
aspp_branch-views: $(BACKEND_DIR)/views.done

# top level
# The top's back end follows the partition's stages with its own settings
# and hooks (flow/aspp), on the routed partition's views and GDS.
include flow/aspp/backend.mk

TOP_BACKEND_DIR := $(aspp_DIR)
TOP_BACKEND_RESULTS := $(aspp_RESULTS)
TOP_BACKEND_SETTINGS := flow/aspp/backend.mk flow/aspp/config.mk $(SDC_aspp) $(ABSTRACT_FILES_aspp) $(PARTITION_CLOCK_FILES)

.PHONY: aspp-cts aspp-grt aspp-route aspp-final

# clock tree and its timing repair
$(eval $(call signature,$(TOP_BACKEND_DIR)/sig/cts,$(TOP_BACKEND_RESULTS)/3_place.odb $(TOP_BACKEND_SETTINGS) $(wildcard flow/aspp/cts_*.tcl),aspp))

$(TOP_BACKEND_RESULTS)/4_cts.odb: $(TOP_BACKEND_DIR)/sig/cts
	$(call backend_stages,aspp,do-4_1_cts do-4_cts)
	$(call backend_script,aspp,flow/scripts/final_summary.tcl,SUMMARY_STAGE=4_cts)

# global routing and its repair
$(eval $(call signature,$(TOP_BACKEND_DIR)/sig/grt,$(TOP_BACKEND_RESULTS)/4_cts.odb $(TOP_BACKEND_SETTINGS) flow/scripts/route_global_pre.tcl flow/scripts/route_global_post.tcl flow/scripts/port_budgets.tcl tools/layout_hooks.tcl,aspp))

$(TOP_BACKEND_RESULTS)/5_1_grt.odb: $(TOP_BACKEND_DIR)/sig/grt
	$(call backend_stages,aspp,do-5_1_grt)
	$(call backend_script,aspp,flow/scripts/final_summary.tcl,SUMMARY_STAGE=5_1_grt)

# detailed routing, antennas and fillers
$(eval $(call signature,$(TOP_BACKEND_DIR)/sig/route,$(TOP_BACKEND_RESULTS)/5_1_grt.odb $(TOP_BACKEND_SETTINGS) flow/aspp/route_detail_post.tcl flow/aspp/route_clock_eco.tcl flow/scripts/route_slew_eco.tcl flow/scripts/port_budgets.tcl tools/layout_hooks.tcl,aspp))

# Extraction refuses a route with shorts, and then the stage's summary
# says so in place of its figures, so that the layout still reaches GDS
# and sign-off, which extracts it again and fails it.
$(TOP_BACKEND_RESULTS)/5_route.odb: $(TOP_BACKEND_DIR)/sig/route
	$(call backend_stages,aspp,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call backend_script,aspp,flow/scripts/final_summary.tcl,SUMMARY_STAGE=5_route) \
	  || echo "stage 5_route: extraction refused the route, so no figures" | tee $(aspp_WORK)/reports/5_route_summary.txt

# final database, extraction, DEF and GDS with the partitions merged in
$(eval $(call signature,$(TOP_BACKEND_DIR)/sig/final,$(TOP_BACKEND_RESULTS)/5_route.odb $(TOP_BACKEND_SETTINGS) $(BACKEND_DIR)/final.gds flow/scripts/final_summary.tcl,aspp))

# The stock final report of the top estimates its wires. Sign-off
# extracts the layout, and extraction stops on a route with shorts.
$(TOP_BACKEND_DIR)/final.def $(TOP_BACKEND_DIR)/final.gds &: $(TOP_BACKEND_DIR)/sig/final
	$(call backend_stages,aspp,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds RCX_RULES=)
	$(call backend_script,aspp,flow/scripts/final_summary.tcl,SUMMARY_STAGE=6_final)
	cp $(TOP_BACKEND_RESULTS)/6_final.def $(TOP_BACKEND_DIR)/final.def
	cp $(TOP_BACKEND_RESULTS)/6_final.gds $(TOP_BACKEND_DIR)/final.gds

aspp-cts: $(TOP_BACKEND_RESULTS)/4_cts.odb
aspp-grt: $(TOP_BACKEND_RESULTS)/5_1_grt.odb
aspp-route: $(TOP_BACKEND_RESULTS)/5_route.odb
aspp-final: $(TOP_BACKEND_DIR)/final.def $(TOP_BACKEND_DIR)/final.gds
