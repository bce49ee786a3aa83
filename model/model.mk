# Murphi protocol models, checked with rumur outside CI

MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
RUMUR := rumur --threads 4 --set-capacity 2147483648
MODEL_CC := cc -O2 -mcx16

# axi_messages halts a misbehaving run after the first judged error and
# proves deadlock freedom with its liveness property, so the verifier's
# own deadlock check is off there.
MODEL_DEADLOCK_axi_messages := off
MODEL_DEADLOCK_gate_pipeline := stuttering

.PHONY: model model-axi-messages model-gate-pipeline model-mutants

model: model-axi-messages model-gate-pipeline model-mutants

$(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection $(MODEL_DEADLOCK_$*) $< --output $@.c
	$(MODEL_CC) -o $@ $@.c -lpthread

model-axi-messages: $(MODEL_BUILD)/axi_messages
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	grep -A2 'State Space Explored' $<.log | tail -1; \
	grep -q 'No error found' $<.log && test $$status -eq 0 || { tail -40 $<.log; exit 1; }

model-gate-pipeline: $(MODEL_BUILD)/gate_pipeline
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	grep -A2 'State Space Explored' $<.log | tail -1; \
	grep -q 'No error found' $<.log && test $$status -eq 0 || { tail -40 $<.log; exit 1; }

# Each mutant puts back a known fault and must be caught with the given
# message. Arguments: name, model, sed script, text the script replaces,
# expected message.
define model_mutant
	@mkdir -p $(MODEL_BUILD)/mutants
	@grep -qF -- '$(4)' model/$(2).m || { echo "mutant $(1): text to replace not found"; exit 1; }
	@sed -e '$(3)' model/$(2).m > $(MODEL_BUILD)/mutants/$(1).m
	@! cmp -s model/$(2).m $(MODEL_BUILD)/mutants/$(1).m || { echo "mutant $(1): no change"; exit 1; }
	@$(RUMUR) --quiet --deadlock-detection $(MODEL_DEADLOCK_$(2)) $(MODEL_BUILD)/mutants/$(1).m \
		--output $(MODEL_BUILD)/mutants/$(1).c
	@$(MODEL_CC) -o $(MODEL_BUILD)/mutants/$(1) $(MODEL_BUILD)/mutants/$(1).c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/mutants/$(1) > $(MODEL_BUILD)/mutants/$(1).log 2>&1; \
	status=$$?; \
	if test $$status -eq 1 && grep -q -- '$(5)' $(MODEL_BUILD)/mutants/$(1).log; then \
		echo "mutant $(1): caught ($(5))"; \
	else \
		echo "mutant $(1): not caught, exit $$status"; exit 1; \
	fi
endef

model-mutants:
	$(call model_mutant,same_cycle_ar,axi_messages,s/elsif !reads\[k\].ar_done then/elsif !(reads[k].ar_done | ar_hs \& k = ar_k) then/,elsif !reads[k].ar_done then,R without an accepted AR was not flagged)
	$(call model_mutant,same_cycle_last_w,axi_messages,s/elsif !(writes\[k\].aw_done \& writes\[k\].w_done) then/elsif !(writes[k].aw_done \& (writes[k].w_done | w_hs \& k = w_k \& w_is_last)) then/,elsif !(writes[k].aw_done & writes[k].w_done) then,early B was not flagged)
	$(call model_mutant,w_waits_for_aw,axi_messages,s/if !writes\[k\].w_done then return k; end;/if !writes[k].w_done \& writes[k].aw_done then return k; end;/,if !writes[k].w_done then return k; end;,liveness property .every request completes. violated)
	$(call model_mutant,slot_not_reserved,gate_pipeline,s/read_tail\[read_head.id\] := (slot + 1) % ROWS;/read_tail[read_head.id] := slot;/,read_tail[read_head.id] := (slot + 1) % ROWS;,read row of a live request overwritten)
	$(call model_mutant,head_not_advanced,gate_pipeline,s/read_head_slot\[edge0.id\] := (slot + 1) % ROWS;/read_head_slot[edge0.id] := slot;/,read_head_slot[edge0.id] := (slot + 1) % ROWS;,R beat checked against another burst)
	$(call model_mutant,write_waits_for_read_head,gate_pipeline,s/^  if ReadEntryOnLine(write_head.line) then return false; end;/&\n  if read_head.valid then if read_head.line = write_head.line then return false; end; end;/,  if ReadEntryOnLine(write_head.line) then return false; end;,deadlock)
