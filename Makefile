# Calabar-AEQ: RTL to placement of aeq_tile and aeq, and the landing checks.
AEQ_ROOT := $(CURDIR)
NUM_CORES ?= 8

include flow/aeq_tile/tile.mk
include flow/aeq/top.mk

.PHONY: ci lock bench vectors

# LANDING CHECKS
ci:
	bash scripts/ci.sh

lock:
	signoff lock

bench:
	signoff run signoff/aeq.toml --only lock,design,bench --out build/signoff/bench

# REFERENCE VECTORS
vectors:
	python3 tests/cases/gen_vectors.py
