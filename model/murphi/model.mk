# model/murphi/model.mk: Rumur models of the ordering, release and credit protocol.
# Included from the top Makefile; paths are relative to the repository root.
# `make model` builds every configuration into build/murphi/ and runs it; it fails on any
# error, deadlock or liveness failure that a verifier reports.

RUMUR          ?= rumur
MURPHI_CC      ?= gcc
MURPHI_CFLAGS  ?= -std=c11 -O2 -mcx16
MURPHI_LIBS    ?= -lpthread
MURPHI_TIMEOUT ?= 600
MURPHI_SRC     := model/murphi
MURPHI_OUT     := build/murphi

# configurations: the models as written, and variants with other constants
MURPHI_RUNS := \
  prs_release \
  prs_release_slots2 \
  prs_release_tags4 \
  prs_slot_pipeline \
  prs_slot_pipeline_slots2

MURPHI_BINS := $(addprefix $(MURPHI_OUT)/,$(MURPHI_RUNS))

.PHONY: model model-clean

model: $(MURPHI_BINS)
	@set -e; \
	for m in $(MURPHI_RUNS); do \
	  echo "model: $$m"; \
	  rc=0; \
	  timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$$m > $(MURPHI_OUT)/$$m.log 2>&1 || rc=$$?; \
	  grep -a -E "states, |error|failed|deadlock" $(MURPHI_OUT)/$$m.log | sed 's/^/  /'; \
	  if [ $$rc -ne 0 ] || ! grep -a -q "No error found" $(MURPHI_OUT)/$$m.log; then \
	    echo "model: $$m FAILED (exit $$rc), see $(MURPHI_OUT)/$$m.log"; \
	    exit 1; \
	  fi; \
	done; \
	echo "model: all passed"

$(MURPHI_OUT):
	mkdir -p $@

# models as written
$(MURPHI_OUT)/prs_release.m: $(MURPHI_SRC)/prs_release.m | $(MURPHI_OUT)
	cp $< $@

$(MURPHI_OUT)/prs_slot_pipeline.m: $(MURPHI_SRC)/prs_slot_pipeline.m | $(MURPHI_OUT)
	cp $< $@

# variant: two egress slots per partition
$(MURPHI_OUT)/prs_release_slots2.m: $(MURPHI_SRC)/prs_release.m | $(MURPHI_OUT)
	sed -e 's/^  NSLOT : 1;/  NSLOT : 2;/' $< > $@
	grep -q '^  NSLOT : 2;' $@

# variant: headers only, four tags (every thread of both partitions can be taken)
$(MURPHI_OUT)/prs_release_tags4.m: $(MURPHI_SRC)/prs_release.m | $(MURPHI_OUT)
	sed -e 's/^  CFG   : true;/  CFG   : false;/' -e 's/^  NTAG  : 3;/  NTAG  : 4;/' $< > $@
	grep -q '^  CFG   : false;' $@
	grep -q '^  NTAG  : 4;' $@

# variant: two egress slots
$(MURPHI_OUT)/prs_slot_pipeline_slots2.m: $(MURPHI_SRC)/prs_slot_pipeline.m | $(MURPHI_OUT)
	sed -e 's/^  NSLOT : 1;/  NSLOT : 2;/' $< > $@
	grep -q '^  NSLOT : 2;' $@

$(addsuffix .c,$(MURPHI_BINS)): %.c: %.m
	$(RUMUR) --output $@ $<

$(MURPHI_BINS): %: %.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< $(MURPHI_LIBS)

model-clean:
	rm -rf $(MURPHI_OUT)
