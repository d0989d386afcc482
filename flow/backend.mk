PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
PYTHON_EXE ?= python3
BACKEND_TCL := flow/sram_views.tcl flow/kit.tcl flow/settings.tcl $(SDC_DIR)/common.tcl $(MODES:%=$(SDC_DIR)/%.sdc)

.PHONY: cts route eco final gds views
cts: $(OUT)/cts.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
CORNERS := slow typ fast
views: $(OUT)/final.gds $(OUT)/final.v $(OUT)/final_supply.v $(OUT)/$(DESIGN).lef \
  $(CORNERS:%=$(OUT)/final_%.spef) $(CORNERS:%=$(OUT)/$(DESIGN)_%.lib) $(MODES:%=$(OUT)/$(DESIGN)_%.sdc)

# content stamps
$(OUT)/cts.sha256: $(OUT)/placed.odb flow/cts.tcl $(BACKEND_TCL) FORCE
$(OUT)/route.sha256: $(OUT)/cts.odb flow/route.tcl flow/sram_diodes.tcl $(BACKEND_TCL) FORCE
$(OUT)/eco.sha256: $(OUT)/route.odb flow/eco.tcl flow/limits.tcl flow/electrical.tcl flow/sram_diodes.tcl flow/backend.mk $(BACKEND_TCL) FORCE
$(OUT)/final.sha256: $(OUT)/eco.odb flow/finish.tcl $(BACKEND_TCL) FORCE
$(OUT)/gds.sha256: $(OUT)/final.odb flow/stream.py FORCE
VIEW_TCL := flow/views.tcl $(BACKEND_TCL)
$(OUT)/netlist.sha256 $(OUT)/abstract.sha256: $(OUT)/final.odb $(VIEW_TCL) FORCE
$(OUT)/view_slow.sha256: $(OUT)/final.odb $(OUT)/final_slow.spef $(OUT)/$(DESIGN)_food.sdc $(VIEW_TCL) FORCE
$(OUT)/view_typ.sha256: $(OUT)/final.odb $(OUT)/final_typ.spef $(OUT)/$(DESIGN)_food.sdc $(VIEW_TCL) FORCE
$(OUT)/view_fast.sha256: $(OUT)/final.odb $(OUT)/final_fast.spef $(OUT)/$(DESIGN)_food.sdc $(VIEW_TCL) FORCE
$(MODES:%=$(OUT)/sdc_%.sha256): $(OUT)/final.odb $(OUT)/final_slow.spef $(OUT)/final_fast.spef $(VIEW_TCL) FORCE

# stages
$(OUT)/cts.odb: $(OUT)/cts.sha256
	$(OPENROAD) flow/cts.tcl > $(OUT)/cts.log 2>&1 || (tail -20 $(OUT)/cts.log; false)

$(OUT)/route.odb: $(OUT)/route.sha256
	$(OPENROAD) flow/route.tcl > $(OUT)/route.log 2>&1 || (tail -20 $(OUT)/route.log; false)

# The ECO starts from a copy of the routed database and edits it in place,
# once for each corner in food and in shift, whose scan inputs food leaves
# untimed, and leaves it as it is where nothing fails. The typical corner
# goes first, since its clock buffers change the tree. A last session repairs
# antennas and buffers the nets that the diodes bring near a slew or load
# limit.
ECO_SESSIONS := food:typ food:slow food:fast shift:slow shift:fast
$(OUT)/eco.odb: $(OUT)/eco.sha256
	cp $(OUT)/route.odb $(OUT)/eco_work.odb
	cp $(OUT)/route.spef $(OUT)/eco.spef
	for session in $(ECO_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) flow/eco.tcl > $(OUT)/eco_$${mode}_$$corner.log 2>&1 || { tail -20 $(OUT)/eco_$${mode}_$$corner.log; exit 1; }; \
	done
	$(OPENROAD) flow/limits.tcl > $(OUT)/eco_limits.log 2>&1 || (tail -20 $(OUT)/eco_limits.log; false)
	mv $(OUT)/eco_work.odb $@

$(OUT)/final.odb: $(OUT)/final.sha256
	$(OPENROAD) flow/finish.tcl > $(OUT)/final.log 2>&1 || (tail -20 $(OUT)/final.log; false)

$(OUT)/final.gds: $(OUT)/gds.sha256
	$(PYTHON_EXE) flow/stream.py --technology $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(PLATFORM_DIR)/gds/$(SRAM).gds \
	  --def $(OUT)/final.def --top $(DESIGN) --out $@ > $(OUT)/gds.log 2>&1 || (tail -20 $(OUT)/gds.log; false)

# views
# The flow has one set of extraction rules, so every corner takes a copy of
# the one extraction.
$(OUT)/final_%.spef: $(OUT)/final.odb
	cp $(OUT)/final.spef $@

$(OUT)/final.v $(OUT)/final_supply.v &: $(OUT)/netlist.sha256
	VIEW=netlist $(OPENROAD) flow/views.tcl > $(OUT)/view_netlist.log 2>&1 || (tail -20 $(OUT)/view_netlist.log; false)

$(OUT)/$(DESIGN).lef: $(OUT)/abstract.sha256
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(OUT)/view_abstract.log 2>&1 || (tail -20 $(OUT)/view_abstract.log; false)

$(OUT)/$(DESIGN)_%.lib: $(OUT)/view_%.sha256
	VIEW=liberty CORNER=$* $(OPENROAD) flow/views.tcl > $(OUT)/view_$*.log 2>&1 || (tail -20 $(OUT)/view_$*.log; false)

$(OUT)/$(DESIGN)_%.sdc: $(OUT)/sdc_%.sha256
	VIEW=sdc MODE=$* CORNER=slow $(OPENROAD) flow/views.tcl > $(OUT)/sdc_$*_slow.log 2>&1 || (tail -20 $(OUT)/sdc_$*_slow.log; false)
	VIEW=sdc MODE=$* CORNER=fast $(OPENROAD) flow/views.tcl > $(OUT)/sdc_$*.log 2>&1 || (tail -20 $(OUT)/sdc_$*.log; false)
