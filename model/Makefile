RUMUR ?= rumur
CC ?= cc
MODEL_THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/model

CFLAGS := -std=c11 -O2 -mcx16
# Unpacked states run about a tenth faster, and every run fits in memory.
RUMURFLAGS := --quiet --threads $(MODEL_THREADS) --pack-state off
MODELS := pdu_sequence context_pipeline context_pipeline-tag context_pipeline-firmware \
          context_pipeline-context-ahead context_pipeline-tag-ahead context_pipeline-capacity

# RUNS OF THE PIPELINE MODEL
# The whole pipeline model does not finish in the time limit, so every run
# sets some constants of context_pipeline.m, as name and value pairs. SET
# adds pairs to every run, for example SET="FW_LIMIT 10".
SET ?=
SETTINGS_context_pipeline := WINDOWS 0 TAGS 1 AHEAD 0
SETTINGS_context_pipeline-tag := WINDOWS 2 PATTERNS 0 AHEAD 0 WITHDRAW 0
SETTINGS_context_pipeline-firmware := WINDOWS 1 TAGS 1 PATTERNS 0 AHEAD 0 WITHDRAW 0
SETTINGS_context_pipeline-context-ahead := TAGS 1 PATTERNS 0 FAILS 0 WINDOWS 1 AHEAD 1
SETTINGS_context_pipeline-tag-ahead := TAGS 1 PATTERNS 0 FAILS 0 WINDOWS 2
SETTINGS_context_pipeline-capacity := CONNS 3 TAGS 1 BUFFERED 1 HEADERS 0 PATTERNS 0 AHEAD 1

# Planted faults, as run:fault:check. The check is a pattern that must
# appear in the error report of that run.
FAULTS := \
  pdu_sequence:1:released.while.a.PDU.can.still.write \
  pdu_sequence:2:capsule.left.before.its.header.digest \
  pdu_sequence:3:event.left.after.the.stop.event \
  pdu_sequence:4:event.left.before.its.data \
  pdu_sequence:5:write.into.another.connection \
  pdu_sequence:6:buffer.unit.written.twice \
  pdu_sequence:7:host.write.after.a.fatal.error \
  pdu_sequence:8:gave.more.events.than.specified \
  pdu_sequence:9:ended.without.its.events \
  pdu_sequence:10:stopped.connection.has.no.PDU.acted.on \
  pdu_sequence:11:event.queue.overflow \
  pdu_sequence:12:deadlock \
  pdu_sequence:13:every.connection.can.return \
  context_pipeline:1:lives.in.at.most.one.slot \
  context_pipeline-firmware:2:write-back.undid.a.newer.write \
  context_pipeline:3:late.field.found.no.context \
  context_pipeline:4:merge.used.a.stale.residue \
  context_pipeline:5:digest.used.a.stale.CRC.state \
  context_pipeline:6:two.tag.accesses.in.one.cycle \
  context_pipeline-tag:7:two.tag.accesses.in.one.cycle \
  context_pipeline:8:no.live.pass.after.the.stop \
  context_pipeline-firmware:9:entry.in.use.waited.too.long \
  context_pipeline:11:host.address.used.a.stale.pointer \
  context_pipeline-tag:12:beat.waited.too.long.at.stage.1 \
  context_pipeline-capacity:13:eviction.found.no.free.entry \
  context_pipeline-firmware:14:parse.stage.found.no.context \
  context_pipeline:15:parse.used.a.stale.early.field \
  context_pipeline:16:parse.used.stale.header.bytes \
  context_pipeline:17:parse.used.stale.header.bytes \
  context_pipeline:18:header.bytes.landed.in.another.connection \
  context_pipeline:19:merge.used.a.stale.residue \
  context_pipeline:20:residue.read.found.no.context \
  context_pipeline:21:late.field.found.no.context \
  context_pipeline-tag:22:two.tag.accesses.in.one.cycle \
  context_pipeline:23:two.tag.accesses.in.one.cycle

# These run without the deadlock check, so that the liveness property has
# to find the stuck connection.
LIVENESS_FAULTS := pdu_sequence:13

# These also trip a second check, which two threads can reach first, so
# they run on one thread, whose search order is fixed.
ONE_THREAD_FAULTS := context_pipeline:15

.PHONY: all faults tools clean FORCE

all: $(MODELS:%=$(BUILD)/%.m)
	@for model in $(MODELS); do \
	  $(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$$model.c $(BUILD)/$$model.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$model $(BUILD)/$$model.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$model.log; then \
	    grep -v "states explored\|liveness constraints" $(BUILD)/$$model.log | tail -60; \
	    echo "$$model: FAIL (exit $$status after $$seconds s, log in $(BUILD)/$$model.log)"; \
	    exit 1; \
	  fi; \
	  echo "$$model: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$$model.log), $$seconds s"; \
	done

# MODEL SOURCES
$(BUILD)/pdu_sequence.m: pdu_sequence.m
	@mkdir -p $(BUILD)
	cp $< $@

define configure
@mkdir -p $(BUILD)
@cp $< $@.part; \
set -- $(SETTINGS_$(notdir $(basename $@))) $(SET); \
while [ $$# -gt 1 ]; do \
  sed -i "s/^  $$1: [0-9]*;/  $$1: $$2;/" $@.part; \
  grep -q "^  $$1: $$2;" $@.part || { echo "$@: no constant $$1"; rm -f $@.part; exit 1; }; \
  shift 2; \
done; \
mv $@.part $@
@echo "$(notdir $(basename $@)): $(SETTINGS_$(notdir $(basename $@))) $(SET)"
endef

# The sources are made again on every call, because SET may change.
$(BUILD)/context_pipeline.m: context_pipeline.m FORCE
	$(configure)

$(BUILD)/context_pipeline-%.m: context_pipeline.m FORCE
	$(configure)

FORCE:

# PLANTED FAULTS
# Each variant sets the FAULT constant and must be refused by the named check.
# Cover properties are removed from the variants, because a cover that a
# fault leaves unhit would stop the run before the liveness proof.
faults: $(MODELS:%=$(BUILD)/%.m)
	@for entry in $(FAULTS); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; check=$${rest#*:}; \
	  name=$$model-fault$$fault; \
	  sed -e "s/^  FAULT: 0;/  FAULT: $$fault;/" -e '/^ *cover ".*;$$/d' -e '/^ *cover "/,/;$$/d' \
	    $(BUILD)/$$model.m > $(BUILD)/$$name.m; \
	  grep -q "^  FAULT: $$fault;" $(BUILD)/$$name.m || { echo "$$name: FAIL, no FAULT constant"; exit 1; }; \
	  options=""; \
	  case " $(LIVENESS_FAULTS) " in *" $$model:$$fault "*) options="--deadlock-detection off";; esac; \
	  case " $(ONE_THREAD_FAULTS) " in *" $$model:$$fault "*) options="$$options --threads 1";; esac; \
	  $(RUMUR) $(RUMURFLAGS) $$options --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: FAIL, the planted fault passed"; exit 1; \
	  fi; \
	  if ! grep -q "$$check" $(BUILD)/$$name.log; then \
	    grep -A2 "error trace for" $(BUILD)/$$name.log | head -4; \
	    echo "$$name: FAIL, not reported by $$check"; exit 1; \
	  fi; \
	  echo "$$name: caught by $$check"; \
	done

# TOOLS
# The checker comes from the Debian package, installed as root.
tools:
	command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

clean:
	rm -rf $(BUILD)
