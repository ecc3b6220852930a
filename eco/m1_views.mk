# Release 2.1 metal change 1 hand-off views

M1_FINAL := $(M1_DIR)/final
M1_VIEWS := build/views-m1
M1_VIEWS_WORK := $(M1_DIR)/views-work
M1_BASE_ODB := $(FINAL_DIR)/ascoli_rnnt.odb
M1_EXTRACT_LIBS := SLOW_LIBS="$(call eco_libs,SS)" FAST_LIBS="$(call eco_libs,FF)"

.PHONY: m1-final m1-views m1-update-views

# The view rules of flow/backend.mk run again for the change in a make of their own, with FINAL_DIR pointed at
# the change's final folder. That make must not see the rule below, since the base's final stage then names the
# same database.
ifneq ($(FINAL_DIR),$(M1_FINAL))

# Final files of the change: its layout, the parasitics and the base's routing obstructions
# The base's database is read without being a prerequisite, which would bring in the base's final stage. Its
# DEF, on which the change's layout depends, comes from the same stage.
$(M1_FINAL)/ascoli_rnnt.odb: $(M1_LAYOUT)/ascoli_rnnt.gds $(M1_LAYOUT)/ascoli_rnnt.def flow/m1_extract.tcl \
		flow/m1_obstructions.tcl flow/parasitics.tcl
	@echo "m1 final: $(M1_LAYOUT) with the base's obstructions from $(M1_BASE_ODB)"
	rm -f $@
	@mkdir -p $(@D)
	cp $(M1_LAYOUT)/ascoli_rnnt.def $(M1_LAYOUT)/ascoli_rnnt.v $(M1_LAYOUT)/ascoli_rnnt.gds $(@D)/
	PLATFORM_DIR=$(ECO_KIT) $(M1_EXTRACT_LIBS) ODB=$(M1_LAYOUT)/ascoli_rnnt.odb SPEF=$(@D)/ascoli_rnnt.spef \
		$(OPENROAD_EXE) -exit -threads $(THREADS) flow/m1_extract.tcl > $(@D)/extract.log 2>&1 \
		|| { tail -20 $(@D)/extract.log; exit 1; }
	ODB=$(M1_BASE_ODB) OBSTRUCTIONS=$(@D)/obstructions.txt $(OPENROAD_EXE) -exit flow/m1_obstructions.tcl \
		> $(@D)/obstructions_base.log 2>&1 || { tail -5 $(@D)/obstructions_base.log; exit 1; }
	ODB=$(M1_LAYOUT)/ascoli_rnnt.odb OBSTRUCTIONS=$(@D)/obstructions.txt OUTPUT_ODB=$@ $(OPENROAD_EXE) -exit \
		flow/m1_obstructions.tcl > $(@D)/obstructions.log 2>&1 || { tail -5 $(@D)/obstructions.log; exit 1; }
	@grep -h "^m1 \|RCX-0045" $(@D)/extract.log $(@D)/obstructions_base.log $(@D)/obstructions.log

m1-final: $(M1_FINAL)/ascoli_rnnt.odb

# Views of the change in build/views-m1
# The -o flags keep that make from the base's final stage, which would otherwise rebuild the change's final
# folder from the base's route.
M1_FINAL_FILES := $(addprefix $(M1_FINAL)/ascoli_rnnt.,odb spef def)

m1-views: $(M1_FINAL)/ascoli_rnnt.odb
	$(MAKE) --no-print-directory FINAL_DIR=$(M1_FINAL) VIEWS_DIR=$(M1_VIEWS) VIEWS_WORK=$(M1_VIEWS_WORK) \
		$(addprefix -o ,$(M1_FINAL_FILES)) $(M1_VIEWS)/MANIFEST

# Copy the built views into views-m1/
# As for views/, the GDS, the SPEF and the netlist stay out, and the manifest keeps their checksums.
m1-update-views: m1-views
	rm -rf views-m1
	mkdir -p views-m1
	cd $(M1_VIEWS) && cp --parents $(COMMITTED_VIEWS) $(CURDIR)/views-m1/
	@echo "m1 update views: copied $(words $(COMMITTED_VIEWS)) files from $(M1_VIEWS) into views-m1/"

else

# Rebuild the change's views when its parasitics or its DEF change as well
$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/ascoli_rnnt.spef $(FINAL_DIR)/ascoli_rnnt.def

endif
