SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR := /tmp

LEVELS := hpxl_part hpxl_top

.PHONY: help bench mutants ci ci-function ci-flow model pictures signoff views hpxl_top-early hpxl_top-early-placed

include flow/hpxl_part/part.mk
include flow/hpxl_top/top.mk
include sim/sim.mk
include scripts/scripts.mk
include scripts/views.mk
include scripts/power.mk

help:
	@echo "make bench      bench on the RTL at both levels (signoff lock, design, bench)"
	@echo "make mutants    mutants and coverage at both levels"
	@echo "make ci         what CI runs"
	@echo "make model      Murphi models of the ordering protocol"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off runs"
	@echo "make views      hand-off views of both levels from the signed-off data, each read back"

# function checks
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants,coverage || exit 1; \
	done

# protocol models
model:
	$(MAKE) -C model/murphi

# Constraints of the top on its synthesized netlist. CI has only the placed
# partition, so it synthesizes the top against that partition's views in a
# folder of its own.
hpxl_top-early: hpxl_top-synth
	signoff run signoff/hpxl_top.toml --early $(HPXL_TOP_WORK)/results/asap7/hpxl_top/base/1_2_yosys.v \
	  -D part_views=$(HPXL_TOP_PART_VIEWS)

hpxl_top-early-placed: hpxl_part-abstract
	$(MAKE) --no-print-directory hpxl_top-early HPXL_TOP_WORK=$(CURDIR)/build/hpxl_top_early \
	  HPXL_TOP_PART_VIEWS=$(abspath $(HPXL_PART_RESULTS))

# what CI runs on every landing: the function checks beside the flow, each
# with a log of its own
CI_FUNCTION := bench mutants sim-ci
CI_FLOW := hpxl_part-ci hpxl_part-abstract hpxl_top-early-placed

ci-function ci-flow:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(if $(filter ci-function,$@),$(CI_FUNCTION),$(CI_FLOW)); do \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed+1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed+1)); echo "ci: $$step FAILED"; tail -40 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed $$failed" > build/ci/$@.count

ci:
	rm -rf build/ci
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	@cat build/ci/*.count | awk '{p += $$1; f += $$2} END {print "ci: " p " passed, " f " failed"; exit (f > 0)}'

# Every level from a clean checkout to GDS, then sign-off at both levels, the
# project's own checks and the hand-off views. The partition's sign-off runs
# beside the top's flow. Every step runs, each check with -k so that one
# failing report leaves the others written, and the target fails at the end if
# any of them failed.
SIGNOFF_PART_CORES := 3
SIGNOFF_TOP_CORES := 11
signoff:
	$(MAKE) --no-print-directory hpxl_part-views
	mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/hpxl_part.toml --record -j $(SIGNOFF_PART_CORES) > build/signoff/hpxl_part.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory hpxl_top-bumps || failed="$$failed hpxl_top-flow"; \
	wait $$part || failed="$$failed hpxl_part"; \
	tail -3 build/signoff/hpxl_part.log; \
	case "$$failed" in \
	  *hpxl_top-flow*) ;; \
	  *) signoff run signoff/hpxl_top.toml --record -j $(SIGNOFF_TOP_CORES) || failed="$$failed hpxl_top" ;; \
	esac; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -k $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

SIGNOFF_CHECKS := target-checks budgets reset-xcheck reset-xcheck-gates scan-shift-part scan-shift-top views

# layout pictures of the routed levels, committed under runs/
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_*.lef)

pictures:
	mkdir -p runs/pictures
	$(PYTHON_EXE) scripts/layout_picture.py $(HPXL_PART_RESULTS)/6_final.def runs/pictures/hpxl_part_routed.png $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_picture.py $(HPXL_TOP_RESULTS)/6_final.def runs/pictures/hpxl_top_routed.png \
	  $(PICTURE_LEFS) $(HPXL_TOP_PART_LEF)
