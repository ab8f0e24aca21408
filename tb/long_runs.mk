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

# Runs of the repairs, each a few seconds: the idle codeword after training,
# retraining with new skews, train_en cleared before the deskew is done, the
# first AHB transfer after a fabric reset, the clean channel, repeated words
# at the reset configuration, a fabric reset alone while the link is live,
# a far die that ends its training first, repeated words at every entry of
# the step table's DENSE_TAPS 3 row, and long runs of one word with both
# windows on, whose seed gave wrong words on release 1.5
.PHONY: bench-repairs
REPAIR_RUNS := idlecodeword:21 retrain:22 earlyclear:23 fabricrelease:24 cleanchannel:25 \
    repeatedwords:26 fabricreset:27 farstopsfirst:28 repeatedtable:30 longruns:29
bench-repairs:
	@status=0; for run in $(REPAIR_RUNS); do \
	    $(MAKE) --no-print-directory -f tb/bench.mk bench-run BENCH_DIR=build/bench \
	        RUNS="+test=$${run%:*} +seed=$${run#*:}" || status=1; \
	done; exit $$status

# All of the above, one after another in one bench folder, since each run
# writes the folder's run list; the last line says which failed
.PHONY: bench-long
bench-long:
	@failed=; for target in bench-leak15 bench-saturation bench-repairs; do \
	    echo "bench: $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi; \
	echo "bench: all long runs passed"
