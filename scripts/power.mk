HPXL_SCRIPTS_OUT ?= build/scripts
HPXL_SIGNOFF_OUT ?= build/signoff
HPXL_SCRIPTS_THREADS ?= 2
HPXL_POWER_OUT = $(HPXL_SCRIPTS_OUT)/power

HPXL_POWER_ODB_hpxl_part = $(HPXL_PART_RESULTS)/6_final.odb
HPXL_POWER_ODB_hpxl_top = $(HPXL_TOP_RESULTS)/6_final.odb

.PHONY: activity gated-flops-hpxl_part gated-flops-hpxl_top power-units-hpxl_part power-units-hpxl_top

# register file ports and clock gates on the RTL, in the workload run
activity:
	mkdir -p $(HPXL_POWER_OUT)
	scripts/activity.sh $(HPXL_POWER_OUT)/activity 2>&1 | tee $(HPXL_POWER_OUT)/activity.txt; exit $${PIPESTATUS[0]}

# flops behind each clock gate of the routed database
gated-flops-hpxl_part gated-flops-hpxl_top: gated-flops-%:
	mkdir -p $(HPXL_POWER_OUT)
	HPXL_ODB=$(HPXL_POWER_ODB_$*) openroad -exit -no_init -no_splash -threads $(HPXL_SCRIPTS_THREADS) \
	  scripts/gated_flops.tcl 2>&1 | tee $(HPXL_POWER_OUT)/gated_flops_$*.txt; exit $${PIPESTATUS[0]}

# sign-off power by unit
power-units-hpxl_part power-units-hpxl_top: power-units-%:
	mkdir -p $(HPXL_POWER_OUT)
	python3 scripts/power_units.py $(HPXL_SIGNOFF_OUT)/$* --config signoff/$*.toml \
	  2>&1 | tee $(HPXL_POWER_OUT)/power_units_$*.txt; exit $${PIPESTATUS[0]}
