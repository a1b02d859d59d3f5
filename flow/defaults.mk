# set-up defaults for later blocks
DEFAULTS_DIR := $(BUILD_DIR)/defaults
DEFAULTS := $(addprefix $(DEFAULTS_DIR)/,dont_use.cells synth_dont_use.cells clock.cells hold.cells fill.cells \
	tap.cells antenna.cells tie.cells rc.txt tracks.txt margins.txt)
DEFAULTS_LIBS := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib) $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib)
DEFAULTS_TEST := $(BUILD_DIR)/tests/defaults

.PHONY: defaults test-defaults

defaults: $(DEFAULTS)

$(call stamp,defaults): flow/defaults.tcl flow/margins.tcl flow/kit.tcl $(SETUP) $(KIT_FILES) $(DEFAULTS_LIBS)

# The folder is cleared first, so that a failed check leaves no defaults.
$(DEFAULTS) &: $(call stamp,defaults)
	rm -rf $(DEFAULTS_DIR)
	tclsh flow/defaults.tcl --setup $(BUILD_DIR)/setup --margins flow/margins.tcl --out $(DEFAULTS_DIR)

# the generator must pass the set-up as built and reject each bad copy
test-defaults: $(SETUP)
	rm -rf $(DEFAULTS_TEST)
	mkdir -p $(DEFAULTS_TEST)/good
	cp $(SETUP) flow/margins.tcl $(DEFAULTS_TEST)/good/
	tclsh flow/defaults.tcl --setup $(DEFAULTS_TEST)/good --margins $(DEFAULTS_TEST)/good/margins.tcl \
		--out $(DEFAULTS_TEST)/good/defaults > $(DEFAULTS_TEST)/good.log 2>&1 || { cat $(DEFAULTS_TEST)/good.log; exit 1; }
	tclsh tests/cases/bad_defaults.tcl $(DEFAULTS_TEST)/good $(DEFAULTS_TEST)
	test -s $(DEFAULTS_TEST)/cases.txt
	while read -r name message; do \
		home=$(FLOW_HOME); test -d $(DEFAULTS_TEST)/$$name/flow_home && home=$(DEFAULTS_TEST)/$$name/flow_home; \
		if FLOW_HOME=$$home tclsh flow/defaults.tcl --setup $(DEFAULTS_TEST)/$$name --margins $(DEFAULTS_TEST)/$$name/margins.tcl \
			--out $(DEFAULTS_TEST)/$$name/defaults > $(DEFAULTS_TEST)/$$name.log 2>&1; \
			then echo "the defaults passed the bad input $$name"; exit 1; fi; \
		grep -qF -- "$$message" $(DEFAULTS_TEST)/$$name.log || { echo "the defaults missed $$name: $$message"; exit 1; }; \
		test ! -e $(DEFAULTS_TEST)/$$name/defaults || { echo "the defaults wrote files for $$name"; exit 1; }; \
	done < $(DEFAULTS_TEST)/cases.txt
	@echo "the defaults reject all $$(wc -l < $(DEFAULTS_TEST)/cases.txt) bad inputs"
