SIGNOFF_OUT := build/signoff/msch
SIGNOFF_CORES ?= 12
OWN_CHECKS := scan-sim clock-report four-state check-floorplan

.PHONY: signoff signoff-run signoff-own

# whole sign-off of the final database, recorded in runs/signoff.csv, beside the project's own checks
# both halves run to the end after a failure, so one run shows every miss
signoff: $(FLOW_DIR)/10_final.gds
	@$(MAKE) --no-print-directory --keep-going -j 2 signoff-run signoff-own

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)

signoff-own:
	@failed=0; for target in $(OWN_CHECKS); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target FLOORPLAN_CHECK_DB=$(FLOW_DIR)/10_final.odb NUM_THREADS=1 \
	    > $(FLOW_DIR)/logs/own_$$target.log 2>&1 || { failed=1; echo "=== $$target: FAIL"; }; \
	  grep -E '^(PASS|FAIL|SCAN SHIFT|FOUR-STATE|check-floorplan)' $(FLOW_DIR)/logs/own_$$target.log | sed "s/^/$$target: /"; \
	done; exit $$failed
