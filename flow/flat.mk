# Flat timing of the top with the eight slices in place. One OpenSTA
# session a corner and mode, since a second corner in the same session
# corrupts the latency of propagated clocks. Each session held about 4.3 GB
# and took about five minutes at 4 threads on s9 and t7 (run f5).

FLAT_OUT ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/lamar_sf/final.v
FLAT_TOP_SPEF ?= build/lamar_sf/final.spef
FLAT_SLICE_NETLIST ?= build/lamar_sf_slice/final.v
FLAT_SLICE_SPEF ?= build/lamar_sf_slice/final.spef
FLAT_TIMEOUT ?= 2h
FLAT_RUNS := ss.func ss.shift ff.func ff.shift

export FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_OUT

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

# Each session records its failure and lets the others finish, so that the
# summary always has all four lines.
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/$*.summary $(FLAT_OUT)/$*.failed
	@echo "flat $*: running, log in $(FLAT_OUT)/$*.log"
	@if ! FLAT_CORNER=$(basename $*) FLAT_MODE=$(patsubst .%,%,$(suffix $*)) \
	    timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/$*.log 2>&1; then \
		touch $(FLAT_OUT)/$*.failed; \
	fi
	@grep -h "^FLAT TIMING" $(FLAT_OUT)/$*.log || true

# A session without its summary line crashed, timed out or stopped on an
# input check, and counts as failed
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@rm -f $(FLAT_OUT)/summary.txt
	@status=0; \
	for run in $(FLAT_RUNS); do \
		if [ -f $(FLAT_OUT)/$$run.summary ]; then \
			cat $(FLAT_OUT)/$$run.summary >> $(FLAT_OUT)/summary.txt; \
		else \
			reason=$$(grep -h -m1 "^FLAT TIMING FAILED" $(FLAT_OUT)/$$run.log 2>/dev/null | sed 's/^[^:]*: //'); \
			echo "$${run%.*} $${run#*.} FAILED $${reason:-no result, see $(FLAT_OUT)/$$run.log}" >> $(FLAT_OUT)/summary.txt; \
			status=1; \
		fi; \
		if [ -f $(FLAT_OUT)/$$run.failed ]; then status=1; fi; \
	done; \
	cat $(FLAT_OUT)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAILED, see $(FLAT_OUT)"; fi; \
	exit $$status

# Every slice's registers within 55 ps of the top's mean clock arrival, from
# the four sessions' landing files
.PHONY: landing-check landing-check-rejects
landing-check:
	python3 scripts/check_landing.py $(FLAT_OUT)

landing-check-rejects:
	@rm -rf build/ci/landing && mkdir -p build/ci/landing
	@for run in ss.func ss.shift ff.func ff.shift; do \
		echo "$${run%.*} $${run#*.}: top registers 4285, mean arrival 350.0 ps" > build/ci/landing/$$run.landing.txt; \
		for index in 0 1 2 3 4 5 6 7; do \
			echo "u_slice$$index  4000 registers, from the top's mean: earliest   -10.0 latest   +40.0 mean   +20.0 ps" >> build/ci/landing/$$run.landing.txt; \
		done; \
	done
	@python3 scripts/check_landing.py build/ci/landing
	@sed -i 's/^u_slice5 .*/u_slice5  4000 registers, from the top'"'"'s mean: earliest   -10.0 latest   +60.0 mean   +20.0 ps/' build/ci/landing/ff.func.landing.txt
	@status=0; python3 scripts/check_landing.py build/ci/landing || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check_landing rejected u_slice5 at +60.0 ps"; \
	else echo "check_landing returned $$status on u_slice5 at +60.0 ps, expected 1"; exit 1; fi
	@sed -i '$$d' build/ci/landing/ss.shift.landing.txt
	@status=0; python3 scripts/check_landing.py build/ci/landing || status=$$?; \
	if [ $$status -eq 2 ]; then echo "check_landing rejected a file with a slice missing"; \
	else echo "check_landing returned $$status on a file with a slice missing, expected 2"; exit 1; fi
