CI := build/ci
CI_JOBS := 4

.PHONY: ci ci-tests ci-function-cluster ci-function-tile ci-flow-tile ci-early-cluster ci-xcheck

# the landing checks; they run side by side with make -j
ci: ci-tests ci-function-cluster ci-function-tile ci-flow-tile ci-early-cluster ci-xcheck
	@echo "CI PASS"

ci-tests:
	python3 -m unittest discover -s tests

ci-function-cluster:
	signoff run signoff/gsa_cluster.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI)/cluster_function

ci-function-tile:
	signoff run signoff/gsa_tile.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI)/tile_function

# tile through global placement, its floorplan and scan targets, and its constraints on the placed database
ci-flow-tile:
	$(MAKE) --no-print-directory place-tile check-tile early-tile

# the top's constraints on its synthesized netlist
ci-early-cluster:
	$(MAKE) --no-print-directory synth-cluster
	signoff run signoff/gsa_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v --out $(CI)/cluster_early

ci-xcheck:
	tests/xcheck/run.sh
