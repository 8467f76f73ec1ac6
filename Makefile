LANES ?= 2
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/slc.toml

.PHONY: all ci bench bench-lanes early signoff clean

all: place

include model/vectors.mk
include flow/flow.mk

CI_STEPS := bench bench-lanes ci-flow early ci-floorplan-check

# checks run on every landing; every step runs, and the count closes the log
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "ci: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench -j $(THREADS)

bench-lanes:
	$(SIGNOFF) run $(CONFIG) -D lanes=1 --only design,bench --out build/signoff/bench-l1 -j $(THREADS)
	$(SIGNOFF) run $(CONFIG) -D lanes=4 --only design,bench --out build/signoff/bench-l4 -j $(THREADS)

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(THREADS)

clean:
	rm -rf build/*
