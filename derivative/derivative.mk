# release 2.0: the 2,048-node builder (level let_builder_2k), the first derivative. Its sources are
# release 1.5's (the 1.0 rtl and bench with the patches of releases 1.1, 1.3 and 1.5) with the
# series derivative/rtl/*.patch and then the bench patch derivative/tb.patch applied, in
# build/derivative/src.
DERIVATIVE := let_builder_2k
DERIVATIVE_DIR ?= build/derivative
DERIVATIVE_SRC := $(DERIVATIVE_DIR)/src
DERIVATIVE_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard derivative/rtl/*.patch)) $(wildcard derivative/tb.patch)
DERIVATIVE_RTL_FILES = $(patsubst build/derivative/%,$(DERIVATIVE_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("derivative/design.json"))["files"]))'))

.PHONY: derivative-sources
derivative-sources: $(DERIVATIVE_SRC)/applied

$(DERIVATIVE_DIR)/stamps/sources.sha: FORCE
	$(call stamp,$(RTL_FILES) tb/let_builder_tb.sv $(DERIVATIVE_PATCHES))

$(DERIVATIVE_SRC)/applied: $(DERIVATIVE_DIR)/stamps/sources.sha
	rm -rf $(DERIVATIVE_SRC) && mkdir -p $(DERIVATIVE_SRC)/rtl $(DERIVATIVE_SRC)/tb
	cp $(RTL_FILES) $(DERIVATIVE_SRC)/rtl/
	cp tb/let_builder_tb.sv $(DERIVATIVE_SRC)/tb/
	for patch in $(DERIVATIVE_PATCHES); do patch -s -p1 -d $(DERIVATIVE_SRC) < $$patch || exit 1; done
	touch $@
