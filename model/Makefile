# Murphi protocol models (rumur), run outside CI

BUILD   := ../build/models
MODELS  := link_replay link_order link_order_fc queue_select queue_select_up
THREADS := 2
LIMIT   := 300
CFLAGS  := -std=c11 -O2 -mcx16

# The upstream queue model is the queue model with its class credits on, at
# four TLPs a run because five take longer than the limit.
SRC_link_replay      := murphi/link_replay.m
SRC_link_order       := murphi/link_replay.m
EDIT_link_order      := s/^  TIMED: *false;/  TIMED:     true;/
SRC_link_order_fc    := murphi/link_replay.m
EDIT_link_order_fc   := $(EDIT_link_order);s/^  FC_CLASSES: *1;/  FC_CLASSES: 2;/;s/^  URGENT: *false;/  URGENT:     true;/
SRC_queue_select     := murphi/queue_select.m
SRC_queue_select_up  := murphi/queue_select.m
EDIT_queue_select_up := s/^  UPSTREAM: *false;/  UPSTREAM:    true;/;s/^  TLPS: *5;/  TLPS:      4;/

RUMUR_link_replay     :=
RUMUR_link_order      :=
RUMUR_link_order_fc   :=
RUMUR_queue_select    := --deadlock-detection off --pack-state off
RUMUR_queue_select_up := $(RUMUR_queue_select)

.PHONY: model planted clean
.SECONDEXPANSION:

model: $(addprefix $(BUILD)/,$(addsuffix .ok,$(MODELS)))

$(BUILD)/%.ok: $$(SRC_$$*) Makefile check.sh
	@mkdir -p $(BUILD)
	sed -e '$(EDIT_$*)' $(SRC_$*) > $(BUILD)/$*.m
	@if [ -n '$(EDIT_$*)' ] && cmp -s $(SRC_$*) $(BUILD)/$*.m; then echo "$*: edit not applied"; exit 1; fi
	rumur --threads $(THREADS) $(RUMUR_$*) --output $(BUILD)/$*.c $(BUILD)/$*.m
	cc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	sh check.sh pass $(LIMIT) $(BUILD)/$* $(BUILD)/$*.log
	@touch $@

# Each line: model, fault name, sed expression that plants it
planted:
	@mkdir -p $(BUILD)
	@fail=0; while read -r model name expr; do \
	    case "$$model" in ''|'#'*) continue;; esac; \
	    copy=$(BUILD)/$${model}_$${name}; \
	    src=$$(printenv SRC_$$model); edit=$$(printenv EDIT_$$model); \
	    sed -e "$$edit" $$src > $$copy.base.m; \
	    sed -e "$$expr" $$copy.base.m > $$copy.m; \
	    if cmp -s $$copy.base.m $$copy.m; then echo "$$model $$name: fault not planted"; fail=1; continue; fi; \
	    rumur --threads $(THREADS) $$(eval echo \$$RUMUR_$$model) --output $$copy.c $$copy.m >/dev/null && \
	    cc $(CFLAGS) -o $$copy $$copy.c -lpthread && \
	    sh check.sh fail $(LIMIT) $$copy $$copy.log || fail=1; \
	done < planted.txt; exit $$fail

export RUMUR_link_replay RUMUR_link_order RUMUR_link_order_fc RUMUR_queue_select RUMUR_queue_select_up
export SRC_link_replay SRC_link_order SRC_link_order_fc SRC_queue_select SRC_queue_select_up
export EDIT_link_order EDIT_link_order_fc EDIT_queue_select_up

clean:
	rm -rf $(BUILD)
