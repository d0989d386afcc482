# late clock branches
# A stage of its own between the ECO and the final stage. The ECO's stamp
# hashes backend.mk, so the stage is kept out of it.
.PHONY: insertion
insertion: $(OUT)/insertion.odb
$(OUT)/insertion.sha256: $(OUT)/eco.odb flow/insertion.tcl flow/electrical.tcl $(BACKEND_TCL) FORCE
$(OUT)/final.sha256: $(OUT)/insertion.odb flow/insertion.mk

$(OUT)/insertion.odb: $(OUT)/insertion.sha256
	$(OPENROAD) flow/insertion.tcl > $(OUT)/insertion.log 2>&1 || (tail -20 $(OUT)/insertion.log; false)
