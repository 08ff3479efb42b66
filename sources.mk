# PATCHED SOURCES
# The release 1.1 RTL, bench and constraints stay as they are. Every later
# change is a patch in eco/, applied in name order to a copy in the build
# folder, which synthesis, the bench, the project's checks and sign-off read.
# The flow constraints source the functional ones by their path in the
# project, so the copy points at the patched file.
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
SOURCE_FILES = $(shell find rtl tb constraints -type f)

$(ECO_SRC)/patched: $(SOURCE_FILES) $(ECO_PATCHES)
	$(MAKE) --no-print-directory eco-src
	touch $@

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	sed -i 's#^source constraints/#source $(ECO_SRC)/constraints/#' $(ECO_SRC)/constraints/srx_chip.flow.sdc
	grep -q '^source $(ECO_SRC)/constraints/srx_chip.func.sdc' $(ECO_SRC)/constraints/srx_chip.flow.sdc
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Every target that reads the sources through design.json or the constraints
# without a flow stage in between.
function xcheck clock-stop power-ratios shift-exceptions control-gate-proof: $(ECO_SRC)/patched
