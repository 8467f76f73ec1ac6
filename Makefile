LANES ?= 2
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/slc.toml

.PHONY: all ci bench bench-lanes early signoff clean

all: place

include model/vectors.mk
include flow/flow.mk

# checks run on every landing
ci: bench bench-lanes ci-flow early ci-floorplan-check

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench -j $(THREADS)

bench-lanes:
	$(SIGNOFF) run $(CONFIG) -D lanes=1 --only design,bench --out build/signoff/bench-l1 -j $(THREADS)
	$(SIGNOFF) run $(CONFIG) -D lanes=4 --only design,bench --out build/signoff/bench-l4 -j $(THREADS)

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(THREADS)

clean:
	rm -rf build/*
