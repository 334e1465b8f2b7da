# ==============================================================================
# tests.mk
# Line-clock, reset, rejection, refresh, SRAM activity and scan exit simulations
# ==============================================================================

.PHONY: line-clock-test line-clock-faults line-clock-two-state reset-x-test reset-x-faults

TEST_SEED           ?= 1
LINE_TEST_DIR       ?= $(CURDIR)/build/tests
LINE_TEST_SIM       := poppy
LINE_TEST_KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LINE_TEST_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# LINE_TEST_ROOT holds the rtl/ that the tests read
LINE_TEST_ROOT ?= $(CURDIR)
LINE_TEST_RTL := $(sort $(wildcard $(addsuffix /*_pkg.sv,rtl/common rtl/line rtl/top))) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(addsuffix /*.sv,rtl/common rtl/line rtl/top))))

LINE_TEST_KIT := $(LINE_TEST_KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(LINE_TEST_KIT_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                 $(LINE_TEST_KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(LINE_TEST_KIT_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                 $(LINE_TEST_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(LINE_TEST_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(LINE_TEST_KIT_CELLS)/sg13g2_stdcell.v \
                 $(LINE_TEST_KIT_CELLS)/sg13g2_udp.v

LINE_TEST_BENCH := tests/common/vtsel_line_clock_pkg.sv \
                   tests/common/vtsel_line_source.sv \
                   tests/common/vtsel_top_harness.sv \
                   tests/line_clock/vtsel_selector_reference.sv

# The benches include their shared clocks, probes, SRAM access and requests
# from tests/common
LINE_TEST_INCLUDE := $(CURDIR)/tests/common
LINE_TEST_OPTIONS := +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 \
                     +incdir+$(LINE_TEST_INCLUDE)

# One run: $(1) top, $(2) extra sources, $(3) log name, $(4) plusargs
line_test_run = cd $(LINE_TEST_DIR) && $(LINE_TEST_SIM) sim $(LINE_TEST_OPTIONS) \
                $(addprefix $(LINE_TEST_ROOT)/,$(LINE_TEST_RTL)) $(addprefix $(CURDIR)/,$(LINE_TEST_BENCH) $(2)) $(LINE_TEST_KIT) \
                --top $(1) --seed $(TEST_SEED) +seed=$(TEST_SEED) $(TEST_ARGS) $(4) > $(LINE_TEST_DIR)/$(3).log 2>&1

# Deliberate faults as name:message, the message a regular expression that the
# run must print; each check of the benches is seen to fail once here
LINE_CLOCK_FAULTS := bound:pairs.posted.within \
                     declare:first.failed.read \
                     latency:expected.5 \
                     limit:limit.5 \
                     select:expected.pair \
                     stale:stale.status \
                     stale_second:stale.status \
                     fill:status.entries.not.LOP-V \
                     fill_time:before.the.fill \
                     lop_count:VTs.read.after.restart \
                     x_output:unknown.control.output \
                     other_port:state.change.on.another.port \
                     other_port:VT.[0-9]*.changed \
                     bip:no.BIP-2.errors \
                     resync:counts.restarted.by.a.resynchronization \
                     disabled:without.SD-V.and.SF-V \
                     pointer:expected.NORM.with.V1.saved \
                     pointer_v2:without.invalid.counts \
                     failed_word:READ_STATUS.port.[0-9].VT.[0-9]*.returned.0422,.expected.0420 \
                     history:not.a.word.of.a.visit \
                     reject:REJECT_COUNT \
                     port_state:PORT_STATE.0000.at.the.end \
                     port_state_stop:PORT_STATE.[0-9a-f]*.while.port \
                     pair_state:READ_STATE.pair \
                     post_all:post-all.sweep \
                     init_window:during.the.initialization.sweep \
                     read_pair:read.different.entries \
                     cycle_limit:no.end.after
RESET_X_FAULTS    := skip_reset:unknown.control.output \
                     reset_window:before.the.initialization.sweep.ends \
                     response:argument.0004:.response \
                     post_all:post-all.sweep

# Every fault run must fail and print its message: $(1) top, $(2) bench,
# $(3) plusargs, $(4) faults, $(5) log prefix
line_test_faults = for item in $(4); do \
	  fault=$${item%%:*}; pattern=$${item\#*:}; \
	  if $(call line_test_run,$(1),$(2),$(5)_$$fault,$(3) +fault=$$fault); then \
	    echo "fault $$fault: not detected"; exit 1; \
	  fi; \
	  grep -q -- "$$pattern" $(LINE_TEST_DIR)/$(5)_$$fault.log || \
	    { echo "fault $$fault: failed without the message '$$pattern'"; exit 1; }; \
	  echo "fault $$fault: detected: $$(grep -m1 -- "$$pattern" $(LINE_TEST_DIR)/$(5)_$$fault.log | sed 's/.*: //')"; \
	done

# ------------------------------------------------------------------------------
# Line clocks stopped and restarted
# ------------------------------------------------------------------------------
# Both sys_clk grades, each at its own period, with the bounds of the bench
LINE_CLOCK_PERIODS ?= 8.573 7.349

line-clock-test:
	@mkdir -p $(LINE_TEST_DIR)
	@for period in $(LINE_CLOCK_PERIODS); do \
	  log=$(LINE_TEST_DIR)/line_clock_$$period.log; \
	  start=$$(date +%s); \
	  $(call line_test_run,vtsel_line_clock_tb,tests/line_clock/vtsel_line_clock_tb.sv,line_clock_$$period,+period_ns=$$period) || \
	    { tail -n 40 $$log; echo "line-clock test ($$period ns): FAIL"; exit 1; }; \
	  picoseconds=$$(printf '%.0f' $$(echo "$$period * 1000" | bc)); \
	  grep -q "^line-clock test: seed .* sys_clk $$picoseconds ps" $$log || \
	    { echo "line-clock test ($$period ns): sys_clk not at $$picoseconds ps"; exit 1; }; \
	  grep -q "^FIGURE loss_cycles" $$log || { echo "line-clock test ($$period ns): no loss figure"; exit 1; }; \
	  grep -E "^FIGURE|^worst|line-clock test: [0-9]" $$log | sed "s/^/$$period ns: /"; \
	  echo "$$period ns: FIGURE line_clock_run_seconds $$(( $$(date +%s) - start ))"; \
	done

line-clock-faults:
	@mkdir -p $(LINE_TEST_DIR)
	@for period in $(LINE_CLOCK_PERIODS); do \
	  echo "sys_clk $$period ns"; \
	  $(call line_test_faults,vtsel_line_clock_tb,tests/line_clock/vtsel_line_clock_tb.sv,+period_ns=$$period,$(LINE_CLOCK_FAULTS),line_clock_$$period); \
	done

# The same bench in two states, as the sign-off bench runs, with every
# variable starting at 0 and at 1, at both periods
LINE_TWO_STATE_STARTS ?= 0 1

line-clock-two-state:
	@mkdir -p $(LINE_TEST_DIR)/two_state
	@cd $(LINE_TEST_DIR)/two_state && $(LINE_TEST_SIM) verilate --binary --timing -j 4 +define+FUNCTIONAL \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +incdir+$(LINE_TEST_INCLUDE) --top-module vtsel_line_clock_tb \
	  $(addprefix $(LINE_TEST_ROOT)/,$(LINE_TEST_RTL)) $(addprefix $(CURDIR)/,$(LINE_TEST_BENCH) tests/line_clock/vtsel_line_clock_tb.sv) $(LINE_TEST_KIT) \
	  --Mdir obj > build.log 2>&1 || { tail -n 20 build.log; exit 1; }
	@for start in $(LINE_TWO_STATE_STARTS); do \
	  for period in $(LINE_CLOCK_PERIODS); do \
	    log=$(LINE_TEST_DIR)/line_clock_two_state_$${start}_$$period.log; \
	    $(LINE_TEST_DIR)/two_state/obj/Vvtsel_line_clock_tb +seed=$(TEST_SEED) +period_ns=$$period \
	      +verilator+rand+reset+$$start $(TEST_ARGS) > $$log 2>&1 || \
	      { tail -n 40 $$log; echo "line-clock test, two states from $$start ($$period ns): FAIL"; exit 1; }; \
	    grep -q "^line-clock test: [0-9]* cycles, 0 errors" $$log || \
	      { echo "line-clock test, two states from $$start ($$period ns): no result line"; exit 1; }; \
	    grep -E "^FIGURE|^line-clock test: [0-9]" $$log | sed "s/^/from $$start, $$period ns: /"; \
	  done; \
	done

# ------------------------------------------------------------------------------
# Four-state outputs after reset
# ------------------------------------------------------------------------------
reset-x-test:
	@mkdir -p $(LINE_TEST_DIR)
	@for clocks in stopped running; do \
	  $(call line_test_run,vtsel_reset_x_tb,tests/reset_x/vtsel_reset_x_tb.sv,reset_x_$$clocks,+line_clocks=$$clocks) || \
	    { tail -n 40 $(LINE_TEST_DIR)/reset_x_$$clocks.log; echo "reset-x test ($$clocks): FAIL"; exit 1; }; \
	  grep "reset-x test:" $(LINE_TEST_DIR)/reset_x_$$clocks.log; \
	done

reset-x-faults:
	@mkdir -p $(LINE_TEST_DIR)
	@$(call line_test_faults,vtsel_reset_x_tb,tests/reset_x/vtsel_reset_x_tb.sv,+line_clocks=running,$(RESET_X_FAULTS),reset_x)

# ------------------------------------------------------------------------------
# Rejected visits and REJECT_COUNT
# ------------------------------------------------------------------------------
.PHONY: reject-test reject-faults

REJECT_BENCH := tests/common/vtsel_line_clock_pkg.sv \
                tests/common/vtsel_line_source.sv \
                tests/common/vtsel_top_harness.sv \
                tests/reject/vtsel_reject_tb.sv

# One run: $(1) RTL root, $(2) log name, $(3) plusargs
reject_run = cd $(LINE_TEST_DIR) && $(LINE_TEST_SIM) sim $(LINE_TEST_OPTIONS) \
             $(addprefix $(1)/,$(LINE_TEST_RTL)) $(addprefix $(CURDIR)/,$(REJECT_BENCH)) $(LINE_TEST_KIT) \
             --top vtsel_reject_tb --seed $(TEST_SEED) +seed=$(TEST_SEED) $(TEST_ARGS) $(3) > $(LINE_TEST_DIR)/$(2).log 2>&1

# RTL faults are patches under tests/reject/faults, each applied to a scratch
# copy of rtl/; bench faults run on the real RTL. Each entry is name:patterns,
# and the run must fail and print every comma-separated pattern.
REJECT_RTL_FAULTS   := parity_odd:REJECT_COUNT.rose.by.0.over,fourth.visit.with.a.word.failing.parity,READ_STATE.pair.[0-9]*.protection.in.WTR \
                       saturation:REJECT_COUNT.000[01].after.two,REJECT_COUNT.000[12].a.sweep.later \
                       drop_saturation:DROP_COUNT.000[01].after.two,DROP_COUNT.000[12].after.a.third \
                       second_parity:second.read.of.port.0:.pair.[0-9]*.posted.select.1,second.read.of.port.1:.pair.[0-9]*.posted.select.0,READ_STATE.pair.[0-9]*.bad.parity.at.the.second.read.of.port.0.returned,second.read.of.port.0:.REJECT_COUNT.rose.by.0 \
                       failing_ais:AIS-V.turned.LOP-V:.pair.[0-9]*.not.posted,AIS-V.turned.LOP-V:.REJECT_COUNT.rose.by.1 \
                       failing_uneq:UNEQ-V.turned.AIS-V:.pair.[0-9]*.not.posted,UNEQ-V.turned.AIS-V:.REJECT_COUNT.rose.by.1 \
                       failing_sf:SF-V.turned.LOP-V:.pair.[0-9]*.not.posted,SF-V.turned.LOP-V:.REJECT_COUNT.rose.by.1 \
                       wtr_count:good.in.WTR.with.the.hold-off.running:.pair.[0-9]*.not.posted,READ_STATE.pair.[0-9]*.both.members.good.in.WTR
REJECT_BENCH_FAULTS := post_all:post-all.sweep.posted \
                       port_state:PORT_STATE.0000.at.cycle \
                       reply_limit:READ_REG.4:.0.response.words \
                       header:response.header \
                       spacing:REJECT_COUNT.reads.[0-9]*.cycles.apart \
                       repair:returned.[08]000..expected.[08]002 \
                       status_word:returned.[08]002..expected.[08]003 \
                       kept_state:READ_STATE.pair \
                       kept_grade:working.member.failed..protection.on.its.kept.grade \
                       quiet:after.the.repair \
                       deposit:REJECT_COUNT.fffe.after.the.deposit \
                       drop_deposit:DROP_COUNT.fffe.after.the.deposit \
                       switches:posts.after.the.post-all.sweep..expected.one.for.each \
                       holdoff:fourth.visit.with.the.active.entry.upset..hold-off.running:.pair.[0-9]*.posted \
                       tick:READ_STATE.pair.[0-9]*.WTR.tick.1.returned,WTR.time.over:.pair.[0-9]*.not.posted \
                       cycle_limit:no.end.after

reject_expect = grep -q "reject test: PASS" $(2) && { echo "fault $(1): not detected"; exit 1; }; \
	echo "$(3)" | tr ',' '\n' | while read -r message; do \
	  grep -q -- "$$message" $(2) || { echo "fault $(1): failed without the message '$$message'"; exit 1; }; \
	  echo "fault $(1): detected: $$(grep -m 1 -- "$$message" $(2) | sed 's/.*: //' | cut -c 1-120)"; \
	done || exit 1

reject-test:
	@mkdir -p $(LINE_TEST_DIR)
	@start=$$(date +%s.%N); \
	$(call reject_run,$(LINE_TEST_ROOT),reject,) || \
	  { tail -n 40 $(LINE_TEST_DIR)/reject.log; echo "reject test: FAIL"; exit 1; }; \
	end=$$(date +%s.%N); \
	grep -q "^reject test: PASS" $(LINE_TEST_DIR)/reject.log || { echo "reject test: no pass line"; exit 1; }; \
	grep -E "^FIGURE|reject test: PASS" $(LINE_TEST_DIR)/reject.log; \
	echo "FIGURE reject_run_seconds $$(echo "$$end - $$start" | bc | xargs printf '%.1f')"

reject-faults:
	@mkdir -p $(LINE_TEST_DIR)
	@for item in $(REJECT_RTL_FAULTS); do \
	  name=$${item%%:*}; pattern=$${item#*:}; \
	  scratch=$(LINE_TEST_DIR)/reject_faults/$$name; rm -rf $$scratch; mkdir -p $$scratch; \
	  cp -r $(LINE_TEST_ROOT)/rtl $$scratch/rtl; \
	  patch -s -p1 -d $$scratch < $(CURDIR)/tests/reject/faults/$$name.patch || { echo "fault $$name: patch does not apply"; exit 1; }; \
	  if $(call reject_run,$$scratch,reject_$$name,); then echo "fault $$name: not detected"; exit 1; fi; \
	  $(call reject_expect,$$name,$(LINE_TEST_DIR)/reject_$$name.log,$$pattern); \
	done
	@for item in $(REJECT_BENCH_FAULTS); do \
	  name=$${item%%:*}; pattern=$${item#*:}; \
	  if $(call reject_run,$(LINE_TEST_ROOT),reject_$$name,+fault=$$name); then echo "fault $$name: not detected"; exit 1; fi; \
	  $(call reject_expect,$$name,$(LINE_TEST_DIR)/reject_$$name.log,$$pattern); \
	done

# ------------------------------------------------------------------------------
# SRAM port activity of the workload run
# ------------------------------------------------------------------------------
.PHONY: sram-activity sram-activity-faults

# SRAM_ACTIVITY_ROOT takes the RTL from another checkout, such as a release
SRAM_ACTIVITY_DIR     ?= $(CURDIR)/build/sram_activity
SRAM_ACTIVITY_ROOT    ?= $(CURDIR)
SRAM_ACTIVITY_RTL      = $(wildcard $(addprefix $(SRAM_ACTIVITY_ROOT)/,rtl/common/*.sv rtl/line/*.sv rtl/top/*.sv))
SRAM_ACTIVITY_RUN     := +test=workload +seed=1 +period_ns=$(BENCH_PERIOD)
SRAM_ACTIVITY_BENCH   := tests/sram_activity/vtsel_sram_port_monitor.sv \
                    tests/sram_activity/vtsel_sram_fill_monitor.sv \
                    tests/sram_activity/vtsel_line_sram_probes.sv \
                    tests/sram_activity/vtsel_sram_activity_tb.sv
SRAM_ACTIVITY_BINARY  := $(SRAM_ACTIVITY_DIR)/obj_dir/vtsel_sram_activity_tb
SRAM_ACTIVITY_FAULTS  := no_clock:saw.no.clock.cycle \
                    read_miss:needed.reads.without.MEN

# RTL faults as patch:message, each patch applied to a scratch copy of rtl/
SRAM_ACTIVITY_RTL_FAULTS := status_men_stuck:while.the.rx.domain.is.in.reset \
                       pointer_enable_unreset:u_pointer_fill:.entry.0.written.twice \
                       overhead_read_payload:u_overhead_ram.port.B..r.:.[0-9]*.enabled.cycles.without.a.needed.read \
                       overhead_read_v_bytes:u_overhead_ram.port.B..r.:.[0-9]*.enabled.cycles.without.a.needed.read

$(SRAM_ACTIVITY_DIR)/files.f: $(BENCH_KIT) $(SRAM_ACTIVITY_RTL) $(BENCH_SOURCES) $(SRAM_ACTIVITY_BENCH)
	@test -n "$(SRAM_ACTIVITY_RTL)" || { echo "sram-activity: no RTL under $(SRAM_ACTIVITY_ROOT)"; exit 1; }
	@mkdir -p $(SRAM_ACTIVITY_DIR)
	@echo "+define+FUNCTIONAL" > $@
	@for file in $(BENCH_KIT) $(SRAM_ACTIVITY_RTL); do echo $$file >> $@; done
	@for file in $(BENCH_SOURCES) $(SRAM_ACTIVITY_BENCH); do echo $(CURDIR)/$$file >> $@; done

$(SRAM_ACTIVITY_BINARY): $(SRAM_ACTIVITY_DIR)/files.f
	@cd $(SRAM_ACTIVITY_DIR) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN +incdir+$(CURDIR)/tb -f files.f --top vtsel_sram_activity_tb -o vtsel_sram_activity_tb -j 4 > build.log 2>&1 \
	  || (tail -40 build.log; exit 1)

# The bench must pass as well as the monitors
sram-activity: $(SRAM_ACTIVITY_BINARY)
	@$(SRAM_ACTIVITY_BINARY) $(SRAM_ACTIVITY_RUN) > $(SRAM_ACTIVITY_DIR)/workload.log 2>&1 || \
	  { tail -n 20 $(SRAM_ACTIVITY_DIR)/workload.log; echo "sram-activity: FAIL, the run stopped"; exit 1; }
	@grep -E "^ACTIVITY|^EXACT|^FILL|^sram-activity" $(SRAM_ACTIVITY_DIR)/workload.log
	@grep -q "^BENCH PASS" $(SRAM_ACTIVITY_DIR)/workload.log || { echo "sram-activity: FAIL, no BENCH PASS"; exit 1; }
	@grep -q "^sram-activity: PASS" $(SRAM_ACTIVITY_DIR)/workload.log

# Each fault must end without the pass line and print its message
sram-activity-faults: $(SRAM_ACTIVITY_BINARY)
	@for item in $(SRAM_ACTIVITY_FAULTS); do \
	  fault=$${item%%:*}; pattern=$${item#*:}; log=$(SRAM_ACTIVITY_DIR)/fault_$$fault.log; \
	  $(SRAM_ACTIVITY_BINARY) $(SRAM_ACTIVITY_RUN) +activity_fault=$$fault > $$log 2>&1; \
	  if grep -q "^sram-activity: PASS" $$log; then echo "fault $$fault: not detected"; exit 1; fi; \
	  grep -q -- "$$pattern" $$log || { echo "fault $$fault: failed without the message '$$pattern'"; exit 1; }; \
	  echo "fault $$fault: detected: $$(grep -m1 -- "$$pattern" $$log | sed 's/^sram-activity: //')"; \
	done
	@for item in $(SRAM_ACTIVITY_RTL_FAULTS); do \
	  fault=$${item%%:*}; pattern=$${item#*:}; scratch=$(SRAM_ACTIVITY_DIR)/faults/$$fault; \
	  rm -rf $$scratch; mkdir -p $$scratch; cp -r $(LINE_TEST_ROOT)/rtl $$scratch/rtl; \
	  patch -s -p1 -d $$scratch < $(CURDIR)/tests/sram_activity/faults/$$fault.patch || \
	    { echo "fault $$fault: patch does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory sram-activity SRAM_ACTIVITY_ROOT=$$scratch SRAM_ACTIVITY_DIR=$$scratch/build > $$scratch/make.log 2>&1; \
	  log=$$scratch/build/workload.log; \
	  if grep -q "^sram-activity: PASS" $$log; then echo "fault $$fault: not detected"; exit 1; fi; \
	  grep -q -- "$$pattern" $$log || { echo "fault $$fault: failed without the message '$$pattern'"; exit 1; }; \
	  echo "fault $$fault: detected: $$(grep -m1 -- "$$pattern" $$log | sed 's/^sram-activity: //')"; \
	done

# ------------------------------------------------------------------------------
# Status entries disturbed and refreshed
# ------------------------------------------------------------------------------
.PHONY: status-refresh-test status-refresh-base status-refresh-faults

STATUS_REFRESH_BENCH := tests/common/vtsel_line_clock_pkg.sv \
                        tests/common/vtsel_line_source.sv \
                        tests/common/vtsel_top_harness.sv \
                        tests/line_clock/vtsel_selector_reference.sv \
                        tests/status_refresh/vtsel_status_refresh_tb.sv
STATUS_REFRESH_CASES := tests/cases/status_refresh.hex
STATUS_REFRESH_RUNS  := $(shell seq 1 $$(grep -c -v -E '^[[:space:]]*(//|$$)' $(STATUS_REFRESH_CASES) 2>/dev/null || echo 0))

# One case: $(1) root holding rtl/, $(2) case, $(3) log name, $(4) plusargs
status_refresh_run = cd $(LINE_TEST_DIR) && $(LINE_TEST_SIM) sim $(LINE_TEST_OPTIONS) \
                     $(addprefix $(1)/,$(LINE_TEST_RTL)) $(addprefix $(CURDIR)/,$(STATUS_REFRESH_BENCH)) $(LINE_TEST_KIT) \
                     --top vtsel_status_refresh_tb --seed $(TEST_SEED) +seed=$(TEST_SEED) \
                     +cases=$(CURDIR)/$(STATUS_REFRESH_CASES) +case=$(2) $(TEST_ARGS) $(4) > $(LINE_TEST_DIR)/$(3).log 2>&1

# Every comma-separated pattern of $(3) must be in log $(2)
status_refresh_expect = echo "$(3)" | tr ',' '\n' | while read -r message; do \
	  grep -q -- "$$message" $(2) || { echo "$(1): failed without the message '$$message'"; exit 1; }; \
	  echo "$(1): $$(grep -m 1 -- "$$message" $(2) | sed -E 's/^(ERROR|FATAL): [^ ]*: //' | cut -c 1-120)"; \
	done || exit 1

# The RTL without the refresh must fail each case with these messages, as
# case:patterns. It is rtl/ with the reverse patch, which equals release 1.1's RTL.
STATUS_REFRESH_BASE := 1:not.rewritten.to.[0-9a-f]*.within.38888,not.switched.to.protection,REJECT_COUNT.rose.from \
                       2:not.rewritten.to.[0-9a-f]*.within.38888,not.switched.to.protection,REJECT_COUNT.rose.from \
                       3:not.rewritten.to.[0-9a-f]*.within.38888,not.switched.to.protection

# RTL faults are patches under tests/status_refresh/faults, each applied to a
# scratch copy of the release 1.2 RTL, and some case must fail with every
# pattern. Bench faults run one case on the release 1.2 RTL as name:case:patterns.
STATUS_REFRESH_RTL_FAULTS   := refresh_v1:not.rewritten.to,not.switched.to.protection \
                               refresh_odd:not.rewritten.to,not.switched.to.protection \
                               refresh_even:not.rewritten.to,not.switched.to.protection \
                               refresh_dropped:not.rewritten.to,not.switched.to.protection
STATUS_REFRESH_BENCH_FAULTS := missing_case:1:case.16.missing.or.incomplete \
                               bad_case:1:has.unusable.fields \
                               no_flip:1:upset.word.[0-9a-f]*.holds.parity,REJECT_COUNT.did.not.rise \
                               no_flip:2:upset.word.[0-9a-f]*.holds.parity \
                               no_flip:3:does.not.keep.parity.with.another.grade \
                               refresh_bound:1:not.rewritten.to.[0-9a-f]*.within.1000 \
                               write_edge:1:status.write.of.a.V2.byte.at.rising.edge.8.after.the.byte..expected.9 \
                               second_upset:2:left.the.computed.word \
                               no_ais:2:working.member.not.failed \
                               early_ais:3:before.the.disturbance \
                               switch_bound:2:not.switched.to.protection.within.1000 \
                               rewrite_time:1:before.its.protection.entry.was.rewritten \
                               reject_window:1:REJECT_COUNT.rose.from \
                               lost:1:a.line.loss.declared \
                               read_entry:2:port.1.read.entry.400 \
                               other_pair:1:a.pair.that.no.case.touches,VT.42.changed \
                               switch_back:1:after.its.switch \
                               post_all:1:post-all.sweep..post.0 \
                               x_output:1:unknown.control.output \
                               header:1:response.header \
                               port_state:1:PORT_STATE.0000.at.the.end \
                               pair_state:3:READ_STATE.of.untouched.pair \
                               reject_reference:1:the.reference.counted \
                               switched_state:2:expected.protection.on.SF \
                               cycle_limit:1:no.end.after

status-refresh-test:
	@mkdir -p $(LINE_TEST_DIR)
	@test -n "$(STATUS_REFRESH_RUNS)" || { echo "status-refresh test: no case in $(STATUS_REFRESH_CASES)"; exit 1; }
	@start=$$(date +%s); \
	for number in $(STATUS_REFRESH_RUNS); do \
	  log=$(LINE_TEST_DIR)/status_refresh_$$number.log; \
	  $(call status_refresh_run,$(LINE_TEST_ROOT),$$number,status_refresh_$$number,) || \
	    { tail -n 30 $$log; echo "status-refresh test: case $$number FAIL"; exit 1; }; \
	  grep -q "^status-refresh test: case $$number PASS" $$log || \
	    { echo "status-refresh test: case $$number without a pass line"; exit 1; }; \
	  grep -E "^FIGURE|planted|PASS" $$log | sed "s/^/case $$number: /"; \
	done; \
	echo "FIGURE status_refresh_run_seconds $$(( $$(date +%s) - start ))"

STATUS_REFRESH_DROPPED  := tests/faults/status_refresh_dropped.patch
STATUS_REFRESH_BASE_DIR := $(LINE_TEST_DIR)/status_refresh_base

# A check in itself: the target passes only where the RTL without the refresh
# fails every case with its messages
status-refresh-base:
	@mkdir -p $(LINE_TEST_DIR)
	@test "$(words $(STATUS_REFRESH_BASE))" = "$(words $(STATUS_REFRESH_RUNS))" || \
	  { echo "status-refresh base: $(words $(STATUS_REFRESH_BASE)) expectations for $(words $(STATUS_REFRESH_RUNS)) cases"; exit 1; }
	@rm -rf $(STATUS_REFRESH_BASE_DIR) && mkdir -p $(STATUS_REFRESH_BASE_DIR)
	@cp -r $(LINE_TEST_ROOT)/rtl $(STATUS_REFRESH_BASE_DIR)/rtl
	@patch -s -p1 -d $(STATUS_REFRESH_BASE_DIR) < $(CURDIR)/$(STATUS_REFRESH_DROPPED) || \
	  { echo "status-refresh base: $(STATUS_REFRESH_DROPPED) does not apply to rtl/"; exit 1; }
	@echo "status-refresh base: rtl/ of $$(git log -1 --format=%h -- rtl) without the refresh ($(STATUS_REFRESH_DROPPED)), seed $(TEST_SEED)"
	@for item in $(STATUS_REFRESH_BASE); do \
	  number=$${item%%:*}; pattern=$${item#*:}; log=$(LINE_TEST_DIR)/status_refresh_base_$$number.log; \
	  if $(call status_refresh_run,$(STATUS_REFRESH_BASE_DIR),$$number,status_refresh_base_$$number,); then \
	    echo "status-refresh base: case $$number passed without the refresh"; exit 1; \
	  fi; \
	  ! grep -q "^status-refresh test: case $$number PASS" $$log || \
	    { echo "status-refresh base: case $$number printed a pass line"; exit 1; }; \
	  $(call status_refresh_expect,case $$number,$$log,$$pattern); \
	done
	@echo "status-refresh base: every case fails without the refresh as expected"

status-refresh-faults:
	@mkdir -p $(LINE_TEST_DIR)
	@for item in $(STATUS_REFRESH_RTL_FAULTS); do \
	  name=$${item%%:*}; pattern=$${item#*:}; \
	  scratch=$(LINE_TEST_DIR)/status_refresh_faults/$$name; rm -rf $$scratch; mkdir -p $$scratch; \
	  cp -r $(LINE_TEST_ROOT)/rtl $$scratch/rtl; \
	  patch -s -p1 -d $$scratch < $(CURDIR)/tests/status_refresh/faults/$$name.patch || \
	    { echo "fault $$name: patch does not apply"; exit 1; }; \
	  failing=""; \
	  for number in $(STATUS_REFRESH_RUNS); do \
	    $(call status_refresh_run,$$scratch,$$number,status_refresh_$${name}_$$number,) || failing="$$failing $$number"; \
	  done; \
	  test -n "$$failing" || { echo "fault $$name: not detected"; exit 1; }; \
	  for number in $$failing; do cat $(LINE_TEST_DIR)/status_refresh_$${name}_$$number.log; done > $$scratch/failing.log; \
	  echo "fault $$name: cases failing:$$failing"; \
	  $(call status_refresh_expect,fault $$name,$$scratch/failing.log,$$pattern); \
	done
	@for item in $(STATUS_REFRESH_BENCH_FAULTS); do \
	  name=$${item%%:*}; rest=$${item#*:}; number=$${rest%%:*}; pattern=$${rest#*:}; \
	  log=$(LINE_TEST_DIR)/status_refresh_$${name}_$$number.log; \
	  if $(call status_refresh_run,$(LINE_TEST_ROOT),$$number,status_refresh_$${name}_$$number,+fault=$$name); then \
	    echo "fault $$name: not detected"; exit 1; \
	  fi; \
	  $(call status_refresh_expect,fault $$name (case $$number),$$log,$$pattern); \
	done

# ------------------------------------------------------------------------------
# Tester's scan entry and exit on both final netlists
# ------------------------------------------------------------------------------
.PHONY: scan-entry-exit-test scan-entry-exit-faults scan-entry-exit-setup

SCAN_EXIT_DIR      ?= $(CURDIR)/build/scan_entry_exit
SCAN_EXIT_LINE_DIR ?= $(CURDIR)/build/vtsel_line
SCAN_EXIT_TOP_DIR  ?= $(CURDIR)/build/vtsel_top
SCAN_EXIT_SEED     ?= 1
SCAN_EXIT_THREADS  ?= 2
SCAN_EXIT_ARGS     ?=
SCAN_EXIT_INPUTS    = $(addprefix $(SCAN_EXIT_LINE_DIR)/,synth.v final.v scan_chains.txt) \
                      $(addprefix $(SCAN_EXIT_TOP_DIR)/,synth.v final.v scan_chains.txt)
SCAN_EXIT_BENCH    := model/vtsel_ber_model_pkg.sv model/vtsel_line_model_pkg.sv \
                      model/vtsel_selector_model_pkg.sv tb/vtsel_stimulus_pkg.sv \
                      tests/scan_entry_exit/vtsel_scan_entry_exit_tb.sv
SCAN_EXIT_SETUP     = $(SCAN_EXIT_DIR)/setup

# Reference netlist, probes and file list, made afresh for every target
scan-entry-exit-setup:
	@for file in $(SCAN_EXIT_INPUTS); do test -f $$file || { echo "scan-entry-exit: FAIL, no $$file"; exit 1; }; done
	@rm -rf $(SCAN_EXIT_SETUP) && mkdir -p $(SCAN_EXIT_SETUP)
	@$(PYTHON_EXE) tests/scan_entry_exit/scan_setup.py \
	  --line-synth $(SCAN_EXIT_LINE_DIR)/synth.v --line-final $(SCAN_EXIT_LINE_DIR)/final.v \
	  --line-chains $(SCAN_EXIT_LINE_DIR)/scan_chains.txt \
	  --top-synth $(SCAN_EXIT_TOP_DIR)/synth.v --top-final $(SCAN_EXIT_TOP_DIR)/final.v \
	  --top-chains $(SCAN_EXIT_TOP_DIR)/scan_chains.txt \
	  --instances u_line0 u_line1 u_line2 u_line3 --out $(SCAN_EXIT_SETUP) > $(SCAN_EXIT_SETUP)/setup.log 2>&1 || \
	  { cat $(SCAN_EXIT_SETUP)/setup.log; echo "scan-entry-exit: FAIL, no reference"; exit 1; }
	@cat $(SCAN_EXIT_SETUP)/setup.log
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(LINE_TEST_KIT) \
	    $(abspath $(SCAN_EXIT_LINE_DIR)/final.v $(SCAN_EXIT_TOP_DIR)/final.v) $(SCAN_EXIT_SETUP)/reference.v \
	    $(addprefix $(CURDIR)/,$(SCAN_EXIT_BENCH)); } > $(SCAN_EXIT_SETUP)/files.f
	@echo "netlists: $$(sha256sum $(SCAN_EXIT_LINE_DIR)/final.v $(SCAN_EXIT_TOP_DIR)/final.v | cut -c 1-16 | tr '\n' ' ')"

# One run: $(1) log name, $(2) plusargs
scan_exit_run = cd $(SCAN_EXIT_SETUP) && $(LINE_TEST_SIM) sim -f files.f -nospecify --timescale 1ns/1ps \
                --threads $(SCAN_EXIT_THREADS) --build-threads $(SCAN_EXIT_THREADS) --cache $(SCAN_EXIT_DIR)/cache \
                +incdir+$(SCAN_EXIT_SETUP) +incdir+$(CURDIR)/tb --top vtsel_scan_entry_exit_tb --seed $(SCAN_EXIT_SEED) \
                +seed=$(SCAN_EXIT_SEED) $(SCAN_EXIT_ARGS) $(2) > $(SCAN_EXIT_DIR)/$(1).log 2>&1

scan-entry-exit-test: scan-entry-exit-setup
	@echo "scan-entry-exit at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	  || echo ' with uncommitted changes'), seed $(SCAN_EXIT_SEED)"
	@start=$$(date +%s); $(call scan_exit_run,scan_entry_exit,); status=$$?; \
	log=$(SCAN_EXIT_DIR)/scan_entry_exit.log; \
	grep -E '^(SCAN|FIGURE|BENCH (PASS|FAIL))' $$log | grep -v '^SCAN FAIL' ; grep -m 20 '^SCAN FAIL' $$log; \
	echo "FIGURE scan_entry_exit_seconds $$(( $$(date +%s) - start ))"; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN ENTRY EXIT PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
	  tail -n 5 $$log; echo "scan-entry-exit: FAIL (simulator exit $$status)"; exit 1; fi; \
	echo "scan-entry-exit: PASS"

# Wrong orders of the tester's procedure (+order) and bench faults (+fault),
# as name:patterns; each run must fail and print every comma-separated pattern
SCAN_EXIT_ORDERS := clock_entry:clock.pulse \
                    clock_exit:clock.pulse \
                    exit_reset_high:out.of.reset,SRAM.enable,SRAM.array \
                    no_exit_reset:out.of.reset,no.sweep.after.the.reset \
                    shift_reset_low:holds.[01].after.the.load,mismatch \
                    scan_en_left:no.post-all.sweep.after.the.reset
SCAN_EXIT_FAULTS := sram_unknown:unloads.x,captures.x.in.the.reference

# Orders that the integration notes only recommend or no longer require, and
# that this test does not see to matter. Each must pass, so that a change
# which makes one matter is seen.
SCAN_EXIT_UNSEEN := entry_reset_high exit_reset_clocks_stopped scan_clk_high

scan_exit_expect = grep -q '^SCAN ENTRY EXIT PASS' $(2) && { echo "$(1): not detected"; exit 1; }; \
	echo "$(3)" | tr ',' '\n' | while read -r message; do \
	  grep -q -- "$$message" $(2) || { echo "$(1): failed without the message '$$message'"; exit 1; }; \
	  echo "$(1): detected: $$(grep -m 1 -- "$$message" $(2) | sed 's/ (time.*//' | cut -c 1-140)"; \
	done || exit 1; \
	grep -E '^SCAN failures, .*: [1-9]' $(2) | sed 's/^SCAN failures, /    /'; \
	echo "    bench errors: $$(grep -c '^BENCH FAIL' $(2))"

scan-entry-exit-faults: scan-entry-exit-setup
	@for item in $(SCAN_EXIT_ORDERS); do \
	  name=$${item%%:*}; pattern=$${item#*:}; \
	  $(call scan_exit_run,order_$$name,+order=$$name); \
	  $(call scan_exit_expect,order $$name,$(SCAN_EXIT_DIR)/order_$$name.log,$$pattern); \
	done
	@for item in $(SCAN_EXIT_FAULTS); do \
	  name=$${item%%:*}; pattern=$${item#*:}; \
	  $(call scan_exit_run,fault_$$name,+fault=$$name); \
	  $(call scan_exit_expect,fault $$name,$(SCAN_EXIT_DIR)/fault_$$name.log,$$pattern); \
	done
	@for name in $(SCAN_EXIT_UNSEEN); do \
	  $(call scan_exit_run,order_$$name,+order=$$name); status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN ENTRY EXIT PASS' $(SCAN_EXIT_DIR)/order_$$name.log; then \
	    echo "order $$name: fails now; take it off SCAN_EXIT_UNSEEN"; exit 1; fi; \
	  echo "order $$name: passes, listed as not shown to matter"; \
	done
	@echo "scan-entry-exit-faults: PASS, every wrong order and fault of the lists is detected"

# ------------------------------------------------------------------------------
# Status write through a flipped address bit
# ------------------------------------------------------------------------------
.PHONY: status-parity-test status-parity-base status-parity-base-rtl status-parity-faults

STATUS_PARITY_BENCH := tests/common/vtsel_line_clock_pkg.sv \
                       tests/common/vtsel_line_source.sv \
                       tests/common/vtsel_top_harness.sv \
                       tests/line_clock/vtsel_selector_reference.sv \
                       tests/status_parity/vtsel_status_parity_tb.sv
STATUS_PARITY_SEEDS ?= 1 2 3

# One run: $(1) root holding rtl/, $(2) seed, $(3) log name, $(4) plusargs.
# The RTL files are listed from the root itself, since release 1.5 has a
# file fewer than rtl/.
status_parity_rtl = $(sort $(wildcard $(addsuffix /*_pkg.sv,$(addprefix $(1)/,rtl/common rtl/line rtl/top)))) \
                    $(filter-out %_pkg.sv,$(sort $(wildcard $(addsuffix /*.sv,$(addprefix $(1)/,rtl/common rtl/line rtl/top)))))
status_parity_run = cd $(LINE_TEST_DIR) && $(LINE_TEST_SIM) sim $(LINE_TEST_OPTIONS) \
                    $(call status_parity_rtl,$(1)) $(addprefix $(CURDIR)/,$(STATUS_PARITY_BENCH)) $(LINE_TEST_KIT) \
                    --top vtsel_status_parity_tb --seed $(2) +seed=$(2) $(TEST_ARGS) $(4) > $(LINE_TEST_DIR)/$(3).log 2>&1

# Every comma-separated pattern of $(3) must be in log $(2)
status_parity_expect = echo "$(3)" | tr ',' '\n' | while read -r message; do \
	  grep -q -- "$$message" $(2) || { echo "$(1): failed without the message '$$message'"; exit 1; }; \
	  echo "$(1): $$(grep -m 1 -- "$$message" $(2) | sed -E 's/^(ERROR|FATAL): [^ ]*: //' | cut -c 1-120)"; \
	done || exit 1

status-parity-test:
	@mkdir -p $(LINE_TEST_DIR)
	@start=$$(date +%s); \
	for seed in $(STATUS_PARITY_SEEDS); do \
	  log=$(LINE_TEST_DIR)/status_parity_$$seed.log; \
	  $(call status_parity_run,$(LINE_TEST_ROOT),$$seed,status_parity_$$seed,) || \
	    { tail -n 30 $$log; echo "status-parity test: seed $$seed FAIL"; exit 1; }; \
	  grep -q "^status-parity test: PASS" $$log || { echo "status-parity test: seed $$seed without a pass line"; exit 1; }; \
	  grep -E "^FIGURE|written through|PASS" $$log | sed "s/^/seed $$seed: /"; \
	done; \
	echo "FIGURE status_parity_run_seconds $$(( $$(date +%s) - start ))"

# Release 1.5 checked parity over the word alone. Its RTL, taken from git
# into the build folder, must fail every seed with these messages, the bench
# keeping that release's own rules (+rules=1.5).
STATUS_PARITY_BASE_COMMIT := 2fb83e6
STATUS_PARITY_BASE_DIR    := $(LINE_TEST_DIR)/status_parity_base
STATUS_PARITY_BASE        := REJECT_COUNT.rose.by.0.over.8.sweeps \
                             whose.working.entry.failed.parity \
                             READ_STATE.pair.[0-9]*.returned.00000013 \
                             failed.parity..[0-9]*.cycles.after.the.stray.write..expected.one.to.protection

# Exported ahead of the runs, whose file list make forms when it starts them
status-parity-base-rtl:
	@mkdir -p $(LINE_TEST_DIR)
	@rm -rf $(STATUS_PARITY_BASE_DIR) && mkdir -p $(STATUS_PARITY_BASE_DIR)
	@git archive $(STATUS_PARITY_BASE_COMMIT) rtl | tar -x -C $(STATUS_PARITY_BASE_DIR)

status-parity-base: status-parity-base-rtl
	@test -f $(STATUS_PARITY_BASE_DIR)/rtl/top/vtsel_top.sv || { echo "status-parity base: no RTL of $(STATUS_PARITY_BASE_COMMIT)"; exit 1; }
	@echo "status-parity base: rtl/ of $(STATUS_PARITY_BASE_COMMIT), bench rules of release 1.5"
	@for seed in $(STATUS_PARITY_SEEDS); do \
	  log=$(LINE_TEST_DIR)/status_parity_base_$$seed.log; \
	  if $(call status_parity_run,$(STATUS_PARITY_BASE_DIR),$$seed,status_parity_base_$$seed,+rules=1.5); then \
	    echo "status-parity base: seed $$seed passed on release 1.5"; exit 1; \
	  fi; \
	  ! grep -q "^status-parity test: PASS" $$log || { echo "status-parity base: seed $$seed printed a pass line"; exit 1; }; \
	  $(call status_parity_expect,seed $$seed,$$log,$(subst $(space),$(comma),$(STATUS_PARITY_BASE))); \
	done
	@echo "status-parity base: release 1.5 fails every seed as expected"

# Bench faults as name:patterns, each run with seed 1 on rtl/
STATUS_PARITY_BENCH_FAULTS := no_flip:REJECT_COUNT.rose.by.0 \
                              two_bits:not.the.stray.word,REJECT_COUNT.rose.by.0 \
                              count:REJECT_COUNT.rose.by.8.over.8 \
                              kept_state:before.the.rewrite..expected.18000017 \
                              refresh_bound:bound.1000 \
                              missed_entry:entry.missed.by.the.write.changed \
                              second_stray:after.the.rewrite \
                              log:event.log.entries.for.the.switch \
                              cycle_limit:no.end.after

status-parity-faults:
	@mkdir -p $(LINE_TEST_DIR)
	@for item in $(STATUS_PARITY_BENCH_FAULTS); do \
	  name=$${item%%:*}; pattern=$${item#*:}; log=$(LINE_TEST_DIR)/status_parity_$$name.log; \
	  if $(call status_parity_run,$(LINE_TEST_ROOT),1,status_parity_$$name,+fault=$$name); then \
	    echo "fault $$name: not detected"; exit 1; \
	  fi; \
	  $(call status_parity_expect,fault $$name,$$log,$$pattern); \
	done
