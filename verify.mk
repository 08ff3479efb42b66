# VERIFICATION
SIGNOFF_CONFIG = signoff/srx_chip.toml

.PHONY: ci model vectors function

model:
	python3 -m pytest -q model

# The committed vectors must be exactly what the generator writes.
vectors:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)" || \
	  { git status --short --untracked-files=all -- tests/cases; echo "tests/cases holds files that are not committed"; exit 1; }

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: model vectors function xcheck clock-stop gated-share ci-flow

# PICTURES
# runs/placed.png is written by this target.
.PHONY: image-place image-route
image-place: $(RESULTS)/3_place.odb
	SRX_PLACED_DB=$< SRX_IMAGE_WIDTH=800 SRX_IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads 2 -exit flow/image_place.tcl

# runs/routed.png is written by this target.
image-route: $(RESULTS)/6_final.odb
	SRX_ROUTED_DB=$< SRX_IMAGE_WIDTH=800 SRX_IMAGE=runs/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads 2 -exit flow/image_route.tcl
