# Tile link drop: the tile drops tile_rx_ready in its own reset in the middle
# of a stream of data and request flits to it, for 30 cycles on a deep tile
# and for 2 cycles on a tile of depth 8 that frees no entry after it, each
# with the tile's credits after the drop in consecutive cycles (gap 1) and
# every other cycle (gap 2). A case is DROP:GAP. Each run passes only if its
# log ends with the bench's pass line.

TILE_DROP := $(BUILD)/tile_drop
TILE_DROP_CASES := long:1 short:1 long:2 short:2
TILE_DROP_FILES = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(sort $(wildcard rtl/macros/*.v)) \
	$(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
TILE_DROP_SIM = $(SIM_CMD) $(call sim_top,azov_rs_tb) $(call sim_zero_start,azov_rs)

.PHONY: bench-tile-drop
bench-tile-drop:
	@rm -rf $(TILE_DROP)
	@mkdir -p $(TILE_DROP)
	@echo "tile link drop runs, logs in $(TILE_DROP)"
	@for case in $(TILE_DROP_CASES); do \
		drop=$${case%:*}; gap=$${case#*:}; \
		$(TILE_DROP_SIM) $(TILE_DROP_FILES) +test=tile_drop +drop=$$drop +gap=$$gap > $(TILE_DROP)/$${drop}_gap$$gap.log 2>&1 & \
	done; wait
	@failed=0; \
	for case in $(TILE_DROP_CASES); do \
		drop=$${case%:*}; gap=$${case#*:}; log=$(TILE_DROP)/$${drop}_gap$$gap.log; \
		if [ -s $$log ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "PASS  tile_drop +drop=$$drop +gap=$$gap:"; grep '^tile_drop ' $$log | sed 's/^/      /'; \
		else \
			echo "FAIL  tile_drop +drop=$$drop +gap=$$gap, see $$log:"; \
			if grep -q '^BENCH' $$log; then \
				grep -E '^(BENCH|MISMATCH|SCOREBOARD|tile_drop|errors)' $$log | head -n 20; \
			else \
				tail -n 5 $$log; \
			fi; \
			failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# The sign-off command's mutants of the tile merge that its own runs let
# survive, each in formal/mutants.json: 101 (the younger waiting flit is
# never re-picked) and 110 (it is re-picked while the older one waits
# unpicked). Each is applied to a copy of the merge under the module's own
# name, in both channels, and every tile-drop case runs on it; the target
# fails unless each mutant fails at least one case with the bench's fail
# line, and on a log with neither verdict. Its probe, a copy of the merge
# with only a comment changed, runs first and must pass every case.
TILE_DROP_MUTANTS := merge_credit_m101 merge_credit_m110
TILE_DROP_MUTANT_PROBE := merge_noop_probe
TILE_DROP_MERGE := rtl/rs_tile_merge.sv

.PHONY: bench-tile-drop-mutants
bench-tile-drop-mutants:
	@rm -rf $(TILE_DROP)/mutants
	@failed=0; \
	for mutant in $(TILE_DROP_MUTANT_PROBE) $(TILE_DROP_MUTANTS); do \
		dir=$(TILE_DROP)/mutants/$$mutant; mkdir -p $$dir; \
		python3 formal/mutate.py $$mutant $$dir/rs_tile_merge.sv \
			&& sed -i 's/^module rs_tile_merge_mutant\b/module rs_tile_merge/' $$dir/rs_tile_merge.sv || exit 1; \
		for case in $(TILE_DROP_CASES); do \
			drop=$${case%:*}; gap=$${case#*:}; \
			$(TILE_DROP_SIM) $(patsubst $(TILE_DROP_MERGE),$$dir/rs_tile_merge.sv,$(TILE_DROP_FILES)) \
				+test=tile_drop +drop=$$drop +gap=$$gap > $$dir/$${drop}_gap$$gap.log 2>&1 & \
		done; wait; \
		caught=""; \
		for case in $(TILE_DROP_CASES); do \
			drop=$${case%:*}; gap=$${case#*:}; log=$$dir/$${drop}_gap$$gap.log; \
			if grep -qx "BENCH FAIL" $$log; then caught="$$caught $$drop:$$gap"; \
			elif [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then echo "FAIL  $$mutant: $$log holds no verdict of the bench"; failed=1; fi; \
		done; \
		if [ $$mutant = $(TILE_DROP_MUTANT_PROBE) ]; then \
			if [ -n "$$caught" ]; then echo "FAIL  probe $$mutant, an unchanged merge, fails the cases$$caught"; failed=1; \
			else echo "PASS  probe $$mutant, an unchanged merge, passes every case"; fi; \
		elif [ -n "$$caught" ]; then \
			echo "PASS  $$mutant caught by the tile-drop cases$$caught"; \
		else \
			echo "FAIL  $$mutant survives every tile-drop case, logs in $$dir"; failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ]
