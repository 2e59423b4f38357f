# Murphi models of the ordering and replay rules, checked with rumur

BUILD := ../build/model
THREADS := 2
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
RUMURFLAGS := --deadlock-detection stuck --threads $(THREADS) --value-type int32_t

# BROKEN=window,share switches rules off for a failure run, in its own folder.
BROKEN :=
comma := ,
SWITCHES := $(subst $(comma), ,$(BROKEN))
VARIANT := $(if $(BROKEN),broken-$(subst $(comma),-,$(BROKEN)),checked)
OUT := $(BUILD)/$(VARIANT)

.PHONY: model messages pipeline clean
.SECONDARY:

model: messages pipeline

messages: $(OUT)/mdu_messages.log

pipeline: $(OUT)/mdu_pipeline.log

$(OUT)/%.m: murphi/%.m
	mkdir -p $(OUT)
	cp $< $@
	for switch in $(SWITCHES); do \
	  name=BROKEN_$$(echo $$switch | tr a-z A-Z); \
	  grep -q "^  $$name: false;" $@ || { echo "$<: no switch $$name"; rm -f $@; exit 1; }; \
	  sed -i "s/^  $$name: false;/  $$name: true;/" $@; \
	done

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The log is kept only for a run that passes, so a failed run is repeated.
$(OUT)/%.log: $(OUT)/%.bin
	@start=$$(date +%s); \
	timeout 300 $< > $(OUT)/$*.out; status=$$?; \
	echo "$*: $$(grep 'states,' $(OUT)/$*.out) wall $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then \
	  grep -A2 'error trace for' $(OUT)/$*.out | tail -n 1; \
	  grep 'violated' $(OUT)/$*.out; \
	  echo "$*: FAILED, trace in $(OUT)/$*.out"; \
	  exit 1; \
	fi; \
	mv $(OUT)/$*.out $@

clean:
	rm -rf $(BUILD)
