# power by class and by register group, from a per-instance power report and its netlist

POWER_GROUPS_DIR := build/power_groups
RELEASE_1_1_POWER ?= build/signoff/bsu-band_eco/power/instances.tsv
RELEASE_1_1_NETLIST ?= build/eco/final/bsu_final.v

.PHONY: test-power-groups power-groups-1-1

# the small case must pass with its lane pipeline total, the report with a cut power value must fail
test-power-groups:
	@mkdir -p $(POWER_GROUPS_DIR)
	@$(PYTHON_EXE) flow/power_groups.py --power tests/cases/power_small.tsv --netlist tests/cases/power_small.v \
		--label "small case" --out $(POWER_GROUPS_DIR)/small.txt --tsv $(POWER_GROUPS_DIR)/small.tsv > /dev/null
	@grep -qxP 'unit\tlane pipelines\tall\ttotal\t4\t0\.180000' $(POWER_GROUPS_DIR)/small.tsv \
		|| { echo "power groups: the small case lost its lane pipeline total of 0.180 mW"; exit 1; }
	@echo "power groups: the small case passes, $$(grep '^total:' $(POWER_GROUPS_DIR)/small.txt), lane pipelines 0.180 mW"
	@if $(PYTHON_EXE) flow/power_groups.py --power tests/cases/power_bad.tsv --netlist tests/cases/power_small.v \
		> /dev/null 2> $(POWER_GROUPS_DIR)/bad.err; then echo "power groups: the cut power value passed"; exit 1; fi
	@grep -q "total_w '7.014654784143204e-' is not a number" $(POWER_GROUPS_DIR)/bad.err \
		|| { cat $(POWER_GROUPS_DIR)/bad.err; echo "power groups: the cut report failed for another reason"; exit 1; }
	@echo "power groups: the cut report is rejected, $$(cat $(POWER_GROUPS_DIR)/bad.err)"

# release 1.1; another pair with RELEASE_1_1_POWER=REPORT RELEASE_1_1_NETLIST=NETLIST
power-groups-1-1:
	$(PYTHON_EXE) flow/power_groups.py --power $(RELEASE_1_1_POWER) --netlist $(RELEASE_1_1_NETLIST) \
		--label "release 1.1" --generated-by "make power-groups-1-1" --out runs/power_release_1_1.txt
