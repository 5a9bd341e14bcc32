# ============================================================================
# soft_reset.mk : soft reset paths into the registers that it keeps
# ============================================================================

# Each release's routed database and views' parasitics, timed with every
# clear and preset arc at the slow and fast corners. The check fails while a
# path misses; the specification, section 8.1, lists the misses.

SOFT_RESET         = $(BUILD)/soft_reset
SOFT_RESET_CORNERS = slow_1p08V_125C fast_1p32V_m40C
SOFT_RESET_RUN     = openroad -exit -no_splash -threads $(THREADS) scripts/reports/soft_reset_paths.tcl

# release, routed database, views
SOFT_RESET_RELEASES = \
	1.0:$(BUILD)/layout/final.odb:$(BUILD)/views \
	1.1:$(ECO_LAYOUT)/final.odb:$(ECO_BUILD)/views \
	2.0:$(COMPACT_LAYOUT)/final.odb:$(COMPACT_BUILD)/views \
	2.1:$(ECO2_LAYOUT)/final.odb:$(ECO2_BUILD)/views

.PHONY: soft-reset-paths

# Every release and corner is reported before the status is given
soft-reset-paths: views
	status=0; \
	for entry in $(SOFT_RESET_RELEASES); do \
		release=$${entry%%:*}; rest=$${entry#*:}; db=$${rest%%:*}; views=$${rest#*:}; \
		mkdir -p $(SOFT_RESET)/$$release; \
		for corner in $(SOFT_RESET_CORNERS); do \
			VIEWS_DB=$$db VIEWS_CORNER=$$corner VIEWS_SPEF=$$views/rochefort_chip_$$corner.spef \
			SOFT_RESET_SDC=constraints/func.sdc SOFT_RESET_REPORT=$(SOFT_RESET)/$$release/$$corner.txt \
				$(SOFT_RESET_RUN) > $(SOFT_RESET)/$$release/$$corner.log 2>&1 || status=1; \
			echo "$$release $$corner: $$(grep '^soft_reset_paths:' $(SOFT_RESET)/$$release/$$corner.log \
				|| tail -3 $(SOFT_RESET)/$$release/$$corner.log)"; \
		done; \
	done; \
	exit $$status
