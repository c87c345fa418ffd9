SIGNOFF_OUT := build/signoff/msch
SIGNOFF_CORES ?= 8

.PHONY: signoff

# whole sign-off of the final database, recorded in runs/signoff.csv, then the project's own checks
# every part runs even after a failure, so one run shows every miss
signoff: $(FLOW_DIR)/10_final.gds
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || failed=1; \
	for target in scan-sim clock-report four-state check-floorplan; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target FLOORPLAN_CHECK_DB=$(FLOW_DIR)/10_final.odb || { failed=1; echo "=== $$target: FAIL"; }; \
	done; \
	exit $$failed
