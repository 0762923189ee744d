# BENCH
TB_BUILD := build/tb
TB_BIN := $(TB_BUILD)/obj/bench
TB_MODELS := $(wildcard tb/models/*.sv)
TB_DESIGN = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
TB_RTL := $(shell $(TB_DESIGN) '" ".join(d["files"])')
TB_SOURCES := $(shell $(TB_DESIGN) '" ".join(d["bench"]["files"])')
TB_TOP := $(shell $(TB_DESIGN) 'd["bench"]["top"]')
TB_PERIOD := $(shell $(TB_DESIGN) 'd["clocks"][0]["period_ns"]')
TB_RUNS = $(TB_DESIGN) '"\n".join(r for r in d["bench"]["plusargs"] if not "$(TEST)" or "+test=$(TEST)" in r.split())'

# Same switches as the sign-off bench build, so that both see the same X values and warnings
TB_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(TB_TOP)

.PHONY: bench bench-build bench-one

bench-build: $(TB_BIN)

# The kit and macro models in tb/models stand in for the ones that sign-off brings
$(TB_BIN): $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) design.json
	@mkdir -p $(TB_BUILD)
	verilator $(TB_FLAGS) --Mdir $(TB_BUILD)/obj -o bench $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) \
		> $(TB_BUILD)/build.log 2>&1 || { grep -m 20 '^%Error' $(TB_BUILD)/build.log; exit 1; }

# A run passes when it exits cleanly, prints no BENCH FAIL or tool error, and its last line
# (Verilator's own closing lines aside) is BENCH PASS
define tb_run
	@$(TB_RUNS) | { status=0; count=0; \
	while read -r args; do \
		[ -n "$$args" ] || continue; \
		count=$$((count + 1)); \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9=,+._\n-' '_'); \
		log=$(TB_BUILD)/run.$$name.log; \
		$(TB_BIN) +verilator+seed+1 $$args +period_ns=$(TB_PERIOD) < /dev/null > $$log 2>&1; rc=$$?; \
		last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
		cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		printf '%-56s %7s s  %s\n' "$$args" "$$cpu" "$$last"; \
		if [ $$rc -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
			grep -q -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' -e 'readmem file not found' $$log; then status=1; fi; \
	done; \
	if [ $$count -eq 0 ]; then echo "no bench run matches '$(TEST)'"; status=1; fi; \
	exit $$status; }
endef

bench: $(TB_BIN)
	$(call tb_run)

bench-one: $(TB_BIN)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name"; exit 1; }
	$(call tb_run)

# MUTANT REPLAY
# The survivors of the sign-off mutants check run the whole bench on patched copies of the RTL, and
# every output and SRAM request must match the unmutated design in every cycle. A caught mutant
# serves as the control and must differ.
REPLAY_BUILD := $(TB_BUILD)/mutant_replay
REPLAY_BAD := $(TB_BUILD)/mutant_replay_bad

.PHONY: mutant-replay mutant-patches test-mutant-replay

mutant-replay:
	python3 scripts/mutant_replay.py --work $(REPLAY_BUILD) --jobs 3

mutant-patches:
	python3 scripts/mutant_patches.py tests/mutants

# The replay must fail when the control is a survivor, when a patch is missing or does not apply, and
# when the runs leave no trace
test-mutant-replay:
	rm -rf $(REPLAY_BAD)
	mkdir -p $(REPLAY_BAD)/patches
	! python3 scripts/mutant_replay.py --work $(REPLAY_BAD)/survivor_control --survivors "" --control 3
	cp tests/mutants/trace.sv $(REPLAY_BAD)/patches
	! python3 scripts/mutant_replay.py --work $(REPLAY_BAD)/missing --patches $(REPLAY_BAD)/patches
	sed 's/^-\(.*\)$$/-\1 broken/' tests/mutants/03.patch > $(REPLAY_BAD)/patches/03.patch
	cp tests/mutants/00.patch $(REPLAY_BAD)/patches
	! python3 scripts/mutant_replay.py --work $(REPLAY_BAD)/broken --patches $(REPLAY_BAD)/patches --survivors 3
	: > $(REPLAY_BAD)/patches/trace.sv
	! python3 scripts/mutant_replay.py --work $(REPLAY_BAD)/untraced --patches $(REPLAY_BAD)/patches --survivors ""
	@echo "test-mutant-replay: the replay failed on every bad input"
