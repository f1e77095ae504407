# METAL REVISION 2
# The revision's RTL and bench are the released sources with the patches of eco/metal_rev2 applied, in a copy
# in the build folder. rtl/ and tb/ stay as released, so the base database is still built from them.
REV2_DIR ?= $(BUILD)/metal_rev2
REV2_SRC := $(REV2_DIR)/src
REV2_SYN_DIR := $(REV2_DIR)/syn
REV2_PNR_DIR := $(REV2_DIR)/pnr
REV2_PATCHES := $(sort $(wildcard eco/metal_rev2/*.patch))
REV2_CONFIGS := $(TOP)_metal_rev2 $(TOP)_metal_rev2_1ghz
TB_SOURCES := $(sort $(shell find tb -type f 2>/dev/null))

.PHONY: metal-rev2-sources metal-rev2-synth metal-rev2

metal-rev2-sources: $(REV2_SRC)/files.f

$(REV2_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(REV2_PATCHES),)

# A patch that does not apply exactly, without fuzz, stops the build.
$(REV2_SRC)/files.f: $(REV2_SRC)/inputs.sha256
	rm -rf $(REV2_SRC)/rtl $(REV2_SRC)/tb $@
	cp -r rtl tb $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -s -d $(REV2_SRC) < $$patch || { rm -rf $(REV2_SRC)/rtl; exit 1; }; \
	done
	sed 's|^rtl/|$(REV2_SRC)/rtl/|' $(RTL_LIST) > $@

# SYNTHESIS
# The patched RTL, synthesized by the same script and settings as the base, is what the revision's netlist is
# proved equal to.
metal-rev2-synth: $(REV2_SRC)/files.f
	$(MAKE) --no-print-directory synth RTL_LIST=$(REV2_SRC)/files.f SYN_DIR=$(REV2_SYN_DIR) \
	    RTL_SOURCES="$$(find $(REV2_SRC)/rtl -type f | sort | tr '\n' ' ')"
