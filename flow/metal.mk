# dmt revision 2: ring registers changed in metal alone on release 1.2

# patched copy of the released RTL and bench, with its own design description
METAL_SRC     ?= build/metal_src
METAL_STAMP   := $(METAL_SRC)/stamps
METAL_PATCHES  = eco/rtl.patch $(wildcard eco/bench.patch)
METAL_INPUTS   = $(METAL_PATCHES) eco/design.json $(sort $(wildcard rtl/*.v tests/*.sv tests/*.sh tests/models/*.v))
METAL_RTL      = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))

.PHONY: metal-source metal-synth
metal-source: $(METAL_STAMP)/source.done
$(METAL_STAMP)/source.hash: FORCE
	@mkdir -p $(METAL_STAMP)
	$(call stage_hash,$(METAL_INPUTS))
$(METAL_STAMP)/source.done: $(METAL_STAMP)/source.hash
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tests $@
	cp -r rtl tests $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed 's|build/metal_src/||' eco/design.json > $(METAL_SRC)/design.json
	touch $@

# reference netlist of revision 2: the released synthesis script and settings on the patched copy
METAL_SYNTH ?= build/metal_synth
metal-synth: $(METAL_STAMP)/source.done
	$(MAKE) --no-print-directory synth DMT_BUILD=$(METAL_SYNTH) DMT_RTL="$(METAL_RTL)"
