# ----------------------------------------------------------------------
# mutants.mk    Formal proofs of equivalent top-level mutants
# ----------------------------------------------------------------------

BUILD       ?= build
CHECKS_DIR  ?= checks
MUTANTS_DIR ?= $(BUILD)/mutants

# Time limit of one job, in seconds
MUTANT_TIMEOUT ?= 1200

MUTANT_FILES := $(sort $(wildcard $(CHECKS_DIR)/mutants/mutant_*.sby))
MUTANT_NAMES := $(basename $(notdir $(MUTANT_FILES)))

# Each job's proof task must pass and its bad task must fail. A job's
# result file holds one line; a time-out, an error or any other status
# is a miss.
# mutant_job: name, task, expected status
define mutant_job
$(MUTANTS_DIR)/$(1)_$(2).result: $(CHECKS_DIR)/mutants/$(1).sby $(wildcard $(CHECKS_DIR)/mutants/*.sv)
	@mkdir -p $(MUTANTS_DIR)
	@start=$$$$(date +%s); \
	timeout $(MUTANT_TIMEOUT) sby -f -d $(MUTANTS_DIR)/$(1)_$(2) $$< $(2) > $(MUTANTS_DIR)/$(1)_$(2).log 2>&1; code=$$$$?; \
	if [ $$$$code -eq 124 ]; then status=TIMEOUT; \
	else status=$$$$(cut -d' ' -f1 $(MUTANTS_DIR)/$(1)_$(2)/status 2>/dev/null); status=$$$${status:-ERROR}; fi; \
	if [ "$$$$status" = $(3) ]; then verdict=ok; else verdict=MISS; fi; \
	printf '%-24s %-6s expected %-4s got %-7s %5ss\n' $(1)_$(2) $$$$verdict $(3) $$$$status $$$$(( $$$$(date +%s) - start )) > $$@
endef

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_job,$(name),proof,PASS))$(eval $(call mutant_job,$(name),bad,FAIL)))

MUTANT_RESULTS := $(foreach name,$(MUTANT_NAMES),$(MUTANTS_DIR)/$(name)_proof.result $(MUTANTS_DIR)/$(name)_bad.result)

.PHONY: mutant-proofs

# Every job runs again, and any miss fails the target at the end
mutant-proofs:
	@test -n "$(MUTANT_FILES)" || { echo "mutant-proofs: no job in $(CHECKS_DIR)/mutants"; exit 1; }
	@rm -f $(MUTANT_RESULTS)
	@$(MAKE) --no-print-directory $(MUTANT_RESULTS)
	@cat $(MUTANT_RESULTS)
	@! grep -q -v ' ok ' $(MUTANT_RESULTS)
