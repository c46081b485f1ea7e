# Calabar-AEQ: RTL to GDS of aeq_tile and aeq, sign-off and the landing checks.
AEQ_ROOT := $(CURDIR)
NUM_CORES ?= 8

include flow/aeq_tile/tile.mk
include flow/aeq/top.mk
include scripts/checks/checks.mk
include eco/eco.mk
include flow/handoff/handoff.mk

.PHONY: ci lock bench vectors images signoff

# LANDING CHECKS
ci:
	bash scripts/ci.sh

lock:
	signoff lock

bench:
	signoff run signoff/aeq.toml --only lock,design,bench --out build/signoff/bench

# SIGN-OFF
# Both levels from the sources to GDS, the tile's views from its routed database, then the kit-update ECO of both
# levels and the hand-off views. Sign-off runs on every configuration, with the project's own checks. Every step
# runs even when an earlier sign-off run is not clean.
signoff:
	$(MAKE) tile-final tile-final-report
	$(MAKE) top-views TOP_TILE_DB=$(TILE_BUILD)/6_final.odb
	$(MAKE) top-final TOP_TILE_DB=$(TILE_BUILD)/6_final.odb
	$(MAKE) kit-update tile-eco tile-eco-views
	$(MAKE) top-eco
	@status=0; \
	signoff run signoff/aeq_tile.toml -j $(NUM_CORES) || status=1; \
	signoff run signoff/aeq.toml -j $(NUM_CORES) || status=1; \
	signoff run signoff/aeq_tile_eco.toml -j $(NUM_CORES) || status=1; \
	signoff run signoff/aeq_eco.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) kit-update-check tile-eco-check top-eco-check || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# REFERENCE VECTORS
vectors:
	python3 tests/cases/gen_vectors.py

# LAYOUT PICTURES
# The pictures in doc/images are reduced from the pictures that each level's reports write (ImageMagick).
images: build/aeq_tile/place.png build/aeq/place.png build/aeq_tile/final.png build/aeq/final.png
	convert build/aeq_tile/place.png -resize 700x -colors 32 doc/images/aeq_tile_place.png
	convert build/aeq/place.png -resize 700x -colors 32 doc/images/aeq_place.png
	convert build/aeq_tile/final.png -resize 700x -colors 32 doc/images/aeq_tile_routed.png
	convert build/aeq/final.png -resize 700x -colors 32 doc/images/aeq_routed.png
