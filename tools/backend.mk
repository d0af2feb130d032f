# Back-end tool commands

# Layout stages of the back end, on the back end's own thread count, failing
# on constraints that match nothing
backend_layout_command = $(LAYOUT_TOOL) -threads $(BACKEND_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
	&& python3 tools/check_log.py $(2)

# Four-state simulation of a file list, for the scan shift and reset checks
simulate_command = poppy sim -f {filelist} --top {top} --seed 1

# One testbench run of a file list, for the runs across core periods
bench_command = poppy sim -f {filelist} --top {top} --timescale {timescale} {plusargs}
