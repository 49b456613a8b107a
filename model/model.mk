# Protocol models of the slot table and the return path

MODEL_NAMES := slots return_pipe
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property, a deadlock or a cover
# that was never hit. A model that outgrows the time limit fails too, since
# it must then be cut down.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states," $(MODEL_BUILD)/$*.log > $@
	cat $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
