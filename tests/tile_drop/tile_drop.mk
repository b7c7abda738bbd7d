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
