.PHONY: bench bench-sizes

# testbench in Verilator, as sign-off builds it
bench:
	scripts/bench.sh

# the same runs at 28 and 32 containers
bench-sizes:
	scripts/bench_sizes.sh
