# Random comparison of each rewritten transform engine with the released engine at its ports

include tools/engine_compare.mk

ENGINE_COMPARE_DIR ?= build/engine_compare
ENGINE_COMPARE_ENGINES := row column
ENGINE_COMPARE_SEEDS ?= 1 2 3 4
ENGINE_COMPARE_CYCLES ?= 20000000
ENGINE_COMPARE_FAULT_SEED ?= 1

# released engines with their names prefixed, beside the derivative's of the same names
ENGINE_RELEASED = $(addprefix $(ENGINE_COMPARE_DIR)/released/released_,ccp_pkg.sv ccp_dct_pkg.sv \
  ccp_clock_gate.sv ccp_dct_dot_product.sv)
ENGINE_DERIVED = $(addprefix $(COMPACT_SRC)/rtl/,ccp_pkg.sv ccp_dct_pkg.sv ccp_clock_gate.sv \
  ccp_dct_dot_product.sv ccp_dct_even_product.sv)

# sources of the bench of engine $(1), with the derivative's engine from folder $(2)
engine_compare_files = $(ENGINE_RELEASED) $(ENGINE_COMPARE_DIR)/released/released_ccp_$(1)_transform.sv \
  $(ENGINE_DERIVED) $(2)/ccp_$(1)_transform.sv $(E1_SRC)/tb/cell_models.sv tests/engine_compare/engine_$(1)_tb.sv

engine-compare-sources: compact-sources e1-sources
	@python3 compact/lockstep/prefix.py --prefix released_ --out $(ENGINE_COMPARE_DIR)/released $(E1_RTL)

# One run per log, named ENGINE_seedN. The log ends with the simulator's exit status, and the
# run itself never fails, so that every run of a target completes before the logs are judged.
# The runs are independent, so make -j2 takes two at a time.
ENGINE = $(word 1,$(subst _seed, ,$*))
ENGINE_SEED = $(word 2,$(subst _seed, ,$*))
ENGINE_COMPARE_TOP = engine_$(ENGINE)_tb

$(ENGINE_COMPARE_DIR)/runs/%.log: engine-compare-sources
	$(engine_compare_run)

$(ENGINE_COMPARE_DIR)/faults/%.log: engine-compare-faults
	$(engine_compare_run)

define engine_compare_run
@mkdir -p $(@D)
@start=$$(date +%s); \
$(ENGINE_COMPARE_SIM) $(call engine_compare_files,$(ENGINE),$(if $(findstring /faults/,$@),$(ENGINE_COMPARE_DIR)/faults,$(COMPACT_SRC)/rtl)) \
  +seed=$(ENGINE_SEED) +cycles=$(ENGINE_COMPARE_CYCLES) > $@.new 2>&1; \
echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $@.new; mv $@.new $@
endef

ENGINE_COMPARE_LOGS = $(foreach engine,$(ENGINE_COMPARE_ENGINES),$(foreach seed,$(ENGINE_COMPARE_SEEDS),\
  $(ENGINE_COMPARE_DIR)/runs/$(engine)_seed$(seed).log))
ENGINE_FAULT_LOGS = $(foreach engine,$(ENGINE_COMPARE_ENGINES),$(ENGINE_COMPARE_DIR)/faults/$(engine)_seed$(ENGINE_COMPARE_FAULT_SEED).log)

# Every run must exit 0 and end with BENCH PASS.
engine-compare: $(ENGINE_COMPARE_LOGS)
	@failed=0; for log in $(ENGINE_COMPARE_LOGS); do \
	  grep -h -e 'summary:' -e 'first mismatch' -e '^BENCH' -e '^exit' $$log | sed "s|^|$$(basename $$log .log): |"; \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log || ! grep -q '^exit 0 ' $$log; then \
	    echo "engine-compare: $$log did not pass"; failed=1; fi; \
	done; exit $$failed

# The same engines with one sign of the even split turned, the faults that the unit proofs plant.
# Every faulty run must end with a mismatch at the ports.
ENGINE_FAULT_row = $(UNIT_FAULT_ccp_row_transform)
ENGINE_FAULT_column = $(UNIT_FAULT_ccp_column_transform)

engine-compare-faults: engine-compare-sources
	@rm -rf $(ENGINE_COMPARE_DIR)/faults
	@mkdir -p $(ENGINE_COMPARE_DIR)/faults
	@for engine in $(ENGINE_COMPARE_ENGINES); do \
	  source=$(COMPACT_SRC)/rtl/ccp_$${engine}_transform.sv; copy=$(ENGINE_COMPARE_DIR)/faults/ccp_$${engine}_transform.sv; \
	  case $$engine in row) edit='$(ENGINE_FAULT_row)';; column) edit='$(ENGINE_FAULT_column)';; esac; \
	  test -n "$$edit" && sed -e "$$edit" $$source > $$copy && ! cmp -s $$source $$copy \
	    || { echo "engine-compare-fault: no fault planted in the $$engine engine"; exit 1; }; \
	  echo "engine-compare-fault: $$engine engine with $$edit"; \
	done

engine-compare-fault: $(ENGINE_FAULT_LOGS)
	@failed=0; for log in $(ENGINE_FAULT_LOGS); do \
	  grep -h -e 'summary:' -e 'first mismatch' -e '^BENCH' -e '^exit' $$log | sed "s|^|$$(basename $$log .log): |"; \
	  if ! grep -q 'first mismatch on ' $$log || ! grep -q '^BENCH FAIL: engine_[a-z]*: mismatch on ' $$log \
	    || grep -q '^BENCH PASS' $$log; then \
	    echo "engine-compare-fault: $$log did not fail on a mismatch"; failed=1; fi; \
	done; exit $$failed

.PHONY: engine-compare-sources engine-compare engine-compare-faults engine-compare-fault
