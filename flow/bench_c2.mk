# stepping C2's bench on copies that break HELD, each of which the min_iter run must reject: the
# flag also cleared by the AHB reset, and the flag kept from one window into the next
.PHONY: bench-c2-test

C2_BAD_DIR := build/stepping_c2_bad
C2_BAD_PATCHES := tests/cases/stepping_c2_held_host_reset.patch tests/cases/stepping_c2_held_window_start.patch

bench-c2-test:
	rm -rf $(C2_BAD_DIR)
	for bad in $(C2_BAD_PATCHES); do \
		name=$$(basename $$bad .patch); dir=$(C2_BAD_DIR)/$$name; \
		mkdir -p $$dir; \
		cp -r rtl $$dir/rtl; \
		for change in $(C_PATCH) $(C1_PATCH) $(C2_PATCH) $$bad; do \
			patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$dir < $$change > /dev/null || exit 1; \
		done; \
		sed "s|build/stepping_c2/rtl/|$$dir/rtl/|" $(C2_DESIGN) > $$dir/design.json; \
		if DESIGN=$$dir/design.json PERIOD_NS=$(C_PERIOD) BUILD_DIR=build/tb_c2_bad/$$name THREADS=4 \
				tests/run_bench.sh min_iter > $$dir/bench.txt; then \
			echo "stepping C2's bench passed $$name"; exit 1; fi; \
		grep -q "^test=min_iter,stepping_c1,stepping_c2 *FAIL" $$dir/bench.txt || { cat $$dir/bench.txt; exit 1; }; \
		grep "HELD is" build/tb_c2_bad/$$name/test_min_iter_stepping_c1_stepping_c2.log | head -3; \
		grep -q "HELD is" build/tb_c2_bad/$$name/test_min_iter_stepping_c1_stepping_c2.log || exit 1; \
		echo "$$name rejected"; \
	done
