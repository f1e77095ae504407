# DERIVATIVE BISE_LONG_REACH
# The derivative's RTL and bench are the released sources with metal revision 2's patches and then the
# derivative's own patches applied, in a copy in the build folder. rtl/ and tb/ stay as released.
LR_TOP := bise_long_reach
LR_DIR ?= $(BUILD)/long_reach
LR_SRC := $(LR_DIR)/src
LR_PATCHES := $(sort $(wildcard parts/long_reach/*.patch))
LR_CONFIGS := $(LR_TOP) $(LR_TOP)_1ghz

.PHONY: long-reach-sources

long-reach-sources: $(LR_SRC)/files.f

$(LR_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_SOURCES) $(TB_SOURCES) $(REV2_PATCHES) $(LR_PATCHES),)

# A patch that does not apply exactly, without fuzz, stops the build.
$(LR_SRC)/files.f: $(LR_SRC)/inputs.sha256
	rm -rf $(LR_SRC)/rtl $(LR_SRC)/tb $@
	cp -r rtl tb $(LR_SRC)/
	for patch in $(REV2_PATCHES) $(LR_PATCHES); do \
	    patch --fuzz=0 --no-backup-if-mismatch -p1 -s -d $(LR_SRC) < $$patch || { rm -rf $(LR_SRC)/rtl; exit 1; }; \
	done
	sed 's|^rtl/|$(LR_SRC)/rtl/|' $(RTL_LIST) > $@
