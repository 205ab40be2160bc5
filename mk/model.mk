# murphi models of the flow table, run outside ci

MODEL_BUILD := build/model
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_SEGMENT := model/murphi/fmon_segment_rules.m
MODEL_PIPELINE := model/murphi/fmon_lookup_pipeline.m

# variants, each a sed script whose substitutions are all anchored with ^
model_late := s/^  LATE_CHANGE: false;/  LATE_CHANGE: true;/
model_tcp := s/^  TCP_ENDPOINTS: false;/  TCP_ENDPOINTS: true;/; s/^  FLOW_COUNT: 3;/  FLOW_COUNT: 1;/; s/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/
model_no_expiry := s/^  EXPIRY: true;/  EXPIRY: false;/
model_no_duplicate_syn := s/^  DUPLICATE_SYN: true;/  DUPLICATE_SYN: false;/
model_sender_stays_open := s/^  SENDER_CLOSES: true;/  SENDER_CLOSES: false;/
model_no_cover := /^ *cover /d

# seeded faults, searched on one thread so that the first error found is always the same
fault_segment_hit_ignored := s/^    if hit then/    if false then/
fault_segment_behind_boundary := s/^  return SeqDistance(expected, seq) >= SEQ_HALF;/  return SeqDistance(expected, seq) > SEQ_HALF;/
fault_segment_sweep_round := s/^  ROUND_EPOCHS: 2;/  ROUND_EPOCHS: 3;/
fault_pipeline_no_in_flight_bypass := s/^  BYPASS_IN_FLIGHT: true;/  BYPASS_IN_FLIGHT: false;/
fault_pipeline_no_edge_bypass := s/^  BYPASS_AT_EDGE: true;/  BYPASS_AT_EDGE: false;/
fault_pipeline_bypass_order := s/^    if BYPASS_IN_FLIGHT & write_back.enable\[w\] then/    if BYPASS_IN_FLIGHT \& write_back.enable[w] \& !edge_write.enable[w] then/
fault_pipeline_clear_early := s/^    clearing := clear_count < CLEAR_CYCLES;/    clearing := clear_count + 1 < CLEAR_CYCLES;/
fault_pipeline_victim_ignores_validity := s/^        if free_found then/        if false then/

# $(1) run, $(2) source, $(3) sed script, $(4) rumur options
define model_build
	mkdir -p $(dir $(MODEL_BUILD)/$(1))
	sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	test "$$( (diff $(2) $(MODEL_BUILD)/$(1).m || true) | grep -c '^>' || true)" -eq "$$(printf '%s' '$(3)' | grep -o 's/^' | wc -l)" \
	  || { echo "$(1): sed script did not apply to $(2)"; exit 1; }
	rumur $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# $(1) run; passes only on a complete search without error
define model_expect_pass
	status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): FAIL (exit $$status, see $(MODEL_BUILD)/$(1).log)"; exit 1; fi
	printf '%-44s pass  %s\n' $(1) "$$(grep -A2 '^State Space Explored:' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')" \
	  | tee -a $(MODEL_BUILD)/summary.txt
endef

# $(1) run, $(2) message the search must stop on
define model_expect_error
	status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '$(2)' $(MODEL_BUILD)/$(1).log; then \
	    echo '$(1): expected error not reported: $(2)'; echo "exit $$status, see $(MODEL_BUILD)/$(1).log"; exit 1; fi
	printf '%-44s error as expected: %s\n' $(1) '$(2)' | tee -a $(MODEL_BUILD)/summary.txt
endef

model-tools:
	@command -v rumur > /dev/null || { echo "make model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "make model: gcc is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --version | tee $(MODEL_BUILD)/summary.txt

model: model-tools
	$(call model_build,segment_rules,$(MODEL_SEGMENT),,--threads $(MODEL_THREADS))
	$(call model_expect_pass,segment_rules)
	$(call model_build,segment_rules_late,$(MODEL_SEGMENT),$(model_late),--threads $(MODEL_THREADS))
	$(call model_expect_pass,segment_rules_late)
	$(call model_build,segment_connection,$(MODEL_SEGMENT),$(model_tcp),--threads $(MODEL_THREADS))
	$(call model_expect_pass,segment_connection)
	$(call model_build,segment_connection_late,$(MODEL_SEGMENT),$(model_tcp); $(model_late),--threads $(MODEL_THREADS))
	$(call model_expect_pass,segment_connection_late)
	$(call model_build,lookup_pipeline,$(MODEL_PIPELINE),,--threads $(MODEL_THREADS))
	$(call model_expect_pass,lookup_pipeline)

model-faults: model-tools
	$(call model_build,faults/segment_hit_ignored,$(MODEL_SEGMENT),$(fault_segment_hit_ignored),--threads 1)
	$(call model_expect_error,faults/segment_hit_ignored,invariant "one way per flow" failed)
	$(call model_build,faults/segment_behind_boundary,$(MODEL_SEGMENT),$(fault_segment_behind_boundary),--threads 1)
	$(call model_expect_error,faults/segment_behind_boundary,lookup result differs from the sequential rules)
	$(call model_build,faults/segment_sweep_round,$(MODEL_SEGMENT),$(fault_segment_sweep_round),--threads 1)
	$(call model_expect_error,faults/segment_sweep_round,invariant "ages within the serial window" failed)
	$(call model_build,faults/pipeline_no_in_flight_bypass,$(MODEL_PIPELINE),$(fault_pipeline_no_in_flight_bypass),--threads 1)
	$(call model_expect_error,faults/pipeline_no_in_flight_bypass,sweep freed a different set of ways)
	$(call model_build,faults/pipeline_no_edge_bypass,$(MODEL_PIPELINE),$(fault_pipeline_no_edge_bypass),--threads 1)
	$(call model_expect_error,faults/pipeline_no_edge_bypass,read of undefined value)
	$(call model_build,faults/pipeline_bypass_order,$(MODEL_PIPELINE),$(fault_pipeline_bypass_order),--threads 1)
	$(call model_expect_error,faults/pipeline_bypass_order,lookup result differs from the reference)
	$(call model_build,faults/pipeline_clear_early,$(MODEL_PIPELINE),$(fault_pipeline_clear_early),--threads 1)
	$(call model_expect_error,faults/pipeline_clear_early,lookup result differs from the reference)
	$(call model_build,faults/pipeline_victim_ignores_validity,$(MODEL_PIPELINE),$(fault_pipeline_victim_ignores_validity),--threads 1)
	$(call model_expect_error,faults/pipeline_victim_ignores_validity,differs from the reference)

# counterexamples that the specification answers; the last run shows the late change removing one.
# the covers go, because the switched-off features leave some of them unreachable.
model-findings: model-tools
	$(call model_build,findings/duplicate_syn,$(MODEL_SEGMENT),$(model_tcp); $(model_late); $(model_no_expiry); $(model_no_cover),--threads 1 --deadlock-detection stuck)
	$(call model_expect_error,findings/duplicate_syn,liveness property "every connection completes" violated)
	$(call model_build,findings/downstream_loss,$(MODEL_SEGMENT),$(model_tcp); $(model_no_expiry); $(model_no_duplicate_syn); $(model_sender_stays_open); $(model_no_cover),--threads 1 --deadlock-detection stuck)
	$(call model_expect_error,findings/downstream_loss,liveness property "every connection completes" violated)
	$(call model_build,findings/downstream_loss_late,$(MODEL_SEGMENT),$(model_tcp); $(model_late); $(model_no_expiry); $(model_no_duplicate_syn); $(model_sender_stays_open); $(model_no_cover),--threads 1 --deadlock-detection stuck)
	$(call model_expect_pass,findings/downstream_loss_late)

.PHONY: model model-tools model-faults model-findings
