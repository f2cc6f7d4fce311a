# Murphi models of the protocol and the queue engine pipelines (make model)

MODEL_BUILD   := build/model
MODEL_CC      := gcc -std=c11 -O2 -mcx16 -pthread
MODEL_LIMIT   := 300
MODEL_THREADS := 2

# run name | model | constant overrides | expected: pass, or the error text with ~ for spaces
# With several threads the first error of a free-input variant can differ from run to run, so
# those runs only need to fail ("error trace for").
MODEL_RUNS := \
  messages|qm_messages||pass \
  messages_reserve_one|qm_messages|RESERVE=1,RESETS=0,SPECULATE=false|pass \
  messages_no_reserve|qm_messages|RESERVE=0,RESETS=0,SPECULATE=false|deadlock \
  pipeline|qm_pipeline|SPECULATE=false,EVICTIONS=0|pass \
  pipeline_eviction|qm_pipeline|SPECULATE=false,LINK_WAIT=false|pass \
  pipeline_speculate|qm_pipeline|LINK_WAIT=false,EVICTIONS=0|pass \
  pipeline_speculate_one|qm_pipeline|QUEUES=1,ENTRIES=1,EVICTIONS=2|pass \
  pipeline_stale_tail|qm_pipeline|QUEUES=1,ENTRIES=1,EVICTIONS=2,STALE_TAIL=true|replay~without~a~wrong~bypass \
  pipeline_no_release_hold|qm_pipeline|SPECULATE=false,EVICTIONS=0,RELEASE_HOLD=false|append~writes~a~freed~cell \
  pipeline_stage1|qm_pipeline|SPECULATE=false,EVICTIONS=0,STAGE1_TAKE=true|error~trace~for \
  pipeline_two_handlers|qm_pipeline|SPECULATE=false,LINK_WAIT=false,TWO_HANDLERS=true,EVICTIONS=2|error~trace~for \
  pipeline_tail_case|qm_pipeline|SCENARIO=1|pass \
  pipeline_tail_case_stage1|qm_pipeline|SCENARIO=1,STAGE1_TAKE=true|empty~queue~answer~to~a~notified~request \
  pipeline_tail_case_no_release_hold|qm_pipeline|SCENARIO=1,RELEASE_HOLD=false|append~writes~a~freed~cell \
  pipeline_word_case|qm_pipeline|SCENARIO=2|pass \
  pipeline_word_case_two|qm_pipeline|SCENARIO=2,TWO_HANDLERS=true|empty~queue~answer~to~a~notified~request \
  pipeline_late_case|qm_pipeline|SCENARIO=3,SCENARIO_APPEND=2,SCENARIO_BEHIND=1|pass \
  pipeline_behind_tail_case|qm_pipeline|SCENARIO=3,SCENARIO_APPEND=2|pass \
  pipeline_behind_tail_case_three|qm_pipeline|SCENARIO=3,SCENARIO_APPEND=2,SCENARIO_BEHIND=3|pass \
  pipeline_stale_tail_case|qm_pipeline|SCENARIO=3,SCENARIO_APPEND=2,STALE_TAIL=true|replay~without~a~wrong~bypass \
  pipeline_stale_tail_case_three|qm_pipeline|SCENARIO=3,SCENARIO_APPEND=2,SCENARIO_BEHIND=3,STALE_TAIL=true|replay~without~a~wrong~bypass

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	while IFS='|' read -r name source overrides expected; do \
	  [ -n "$$name" ] || continue; \
	  expected=$${expected//\~/ }; \
	  edits=(-e 's/^$$//'); \
	  for pair in $${overrides//,/ }; do \
	    edits+=(-e "s/^  $${pair%%=*}: .*;/  $${pair%%=*}: $${pair#*=};/"); \
	  done; \
	  sed "$${edits[@]}" model/$$source.m > $(MODEL_BUILD)/$$name.m; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if ! rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m > $$log 2>&1 \
	     || ! $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c >> $$log 2>&1; then \
	    echo "FAIL $$name: does not build"; failed=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name >> $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -n 1 | cut -d' ' -f1); \
	  if [ $$status -eq 124 ]; then \
	    result="FAIL"; note="over $(MODEL_LIMIT) s"; \
	  elif [ "$$expected" = pass ]; then \
	    if grep -q 'No error found' $$log; then result="PASS"; note="no error"; \
	    else result="FAIL"; note="$$(grep -A2 'error trace for' $$log | tail -n 1 | sed 's/^[[:space:]]*//')"; fi; \
	  else \
	    if grep -A2 'error trace for' $$log | grep -qF "$$expected"; then result="PASS"; note="fails as expected: $$expected"; \
	    else result="FAIL"; note="expected: $$expected"; fi; \
	  fi; \
	  [ $$result = PASS ] || failed=1; \
	  printf '%-4s %-34s %10s states %4s s  %s\n' $$result $$name "$${states:-?}" $$seconds "$$note"; \
	done <<< "$$(printf '%s\n' $(foreach run,$(MODEL_RUNS),'$(run)'))"; \
	exit $$failed
