# Jasperware-ABUS: RTL, bench, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export ROOT := $(CURDIR)

# Runs repeat exactly only with a fixed thread count. The released layout was
# made at 5; a run at another count makes another layout.
THREADS ?= 5
export THREADS

include flow/gds.mk
include flow/tile.mk
include flow/top.mk
include model/protocol/model.mk
include flow/own.mk
include flow/handoff.mk


.PHONY: ci signoff release

# what CI runs on every landing
ci:
	scripts/ci.sh

# both levels to GDS, signoff at each level, the own checks and a summary
# (build/signoff/summary.txt)
signoff:
	scripts/signoff_all.sh

# the release run of a clean checkout: signoff, handoff, and signoff's
# release bars at both levels (build/release/)
release:
	scripts/release.sh

# layout pictures for the documents; doc/images/*.png are made here
.PHONY: images
images: tile-image top-image build/tile/5_place.odb
	mkdir -p build/images
	IMAGE_DB=build/tile/5_place.odb IMAGE_DEF=build/images/tile_placed.def \
	  openroad -no_init -threads 1 -exit scripts/write_def.tcl > build/images/tile_placed.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py build/images/tile_placed.def doc/images/tile_placed.png
