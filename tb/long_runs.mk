# Bench runs outside the sign-off's twelve
#
# Each is a plusarg run of the bench's own executable, in build/bench. The
# sign-off holds its twelve runs within 40 s together, so runs that need more
# cycles than that allows run here.

.PHONY: bench-saturation

# Saturation of the error counts takes 65,535 flagged cycles, about 18 s of
# simulation
bench-saturation:
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=build/bench RUNS='+test=countsat +seed=15'
