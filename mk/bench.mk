.PHONY: bench bench-sizes

# testbench in Verilator, as sign-off builds it
bench:
	scripts/bench.sh

# the same runs at 24 and 28 containers
bench-sizes:
	scripts/bench_sizes.sh
