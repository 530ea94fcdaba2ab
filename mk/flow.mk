.PHONY: FORCE
FORCE:

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))

COMMON_SCRIPTS := $(sort $(wildcard flow/common/*.tcl))

# $(call content_stamp,STAMP,FILES,SETTINGS)
# The stamp is rewritten only when the content of its files or the settings change, so a stage
# behind it reruns on a real change and never on a newer date alone. Each make writes its own
# temporary file, so two makes side by side can check one stamp.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# $(call level_synthesis,LEVEL)
# LEVEL_TOP, LEVEL_DESIGN, LEVEL_SDC and LEVEL_PARAMETERS describe the level.
define level_synthesis
$(1)_RTL := $$(call json_list,$$($(1)_DESIGN),files)
$(1)_INC := $$(call json_list,$$($(1)_DESIGN),inc)

build/$(1)/synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)
	SYNTH_TOP=$$($(1)_TOP) SYNTH_FILES="$$($(1)_RTL)" SYNTH_INCLUDES="$$($(1)_INC)" \
	SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" SYNTH_SDC=$$($(1)_SDC) SYNTH_OUT=build/$(1) \
	$$(call synthesize,build/$(1))

$$(eval $$(call content_stamp,build/$(1)/stamps/synth,$$($(1)_RTL) $$($(1)_DESIGN) $$($(1)_SDC) tools/synth.tcl flow/common/kit.tcl,$$($(1)_PARAMETERS)))
endef

# $(call layout_stage,LEVEL,STAGE,INPUT)
# flow/LEVEL/STAGE.tcl reads INPUT and writes build/LEVEL/STAGE.odb and .def; LEVEL_STAGE_SCRIPTS
# lists the files that it sources.
define layout_stage
$(1)_$(2)_SCRIPTS ?= flow/$(1)/$(2).tcl

build/$(1)/$(2).odb: build/$(1)/stamps/$(2)
	LEVEL=$(1) LEVEL_TOP=$$($(1)_TOP) LEVEL_SDC=$$($(1)_SDC) BUILD=build/$(1) \
	$$(call layout,build/$(1)/$(2).log,flow/$(1)/$(2).tcl)
	$$(call constraint_warnings,build/$(1)/$(2).log)

$$(eval $$(call content_stamp,build/$(1)/stamps/$(2),$(3) $$($(1)_SDC) $$(COMMON_SCRIPTS) $$($(1)_$(2)_SCRIPTS),))
endef
