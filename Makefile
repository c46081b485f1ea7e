# Calabar-AEQ: RTL to placement of aeq_tile and aeq, and the landing checks.
AEQ_ROOT := $(CURDIR)
NUM_CORES ?= 8

include flow/aeq_tile/tile.mk
include flow/aeq/top.mk

.PHONY: ci lock bench vectors images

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

# LAYOUT PICTURES
# The pictures in doc/images are reduced from the placed pictures of each level (ImageMagick).
images: build/aeq_tile/place.png build/aeq/place.png
	convert build/aeq_tile/place.png -resize 700x -colors 32 doc/images/aeq_tile_place.png
	convert build/aeq/place.png -resize 700x -colors 32 doc/images/aeq_place.png
