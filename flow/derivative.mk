# Release 2.0: the four-lane derivative for DDR5-6400 channels. Its rtl is release 1.1's (the
# frozen rtl with the lost-irq patch) with the derivative's own patch, in a copy under the build
# folder. It runs the whole flow in a folder of its own, in a second make, with the outline
# and pins of release 1.3's abstract.
DERIV_NAME := 6400
DERIV_DIR = $(BUILD)/$(DERIV_NAME)
DERIV_SRC = $(DERIV_DIR)/src
DERIV_FLOW = $(DERIV_DIR)/flow
DERIV_VIEWS = $(DERIV_DIR)/views
DERIV_RTL = $(addprefix $(DERIV_SRC)/,$(RTL_FILES))
DERIV_PATCHES := $(sort $(wildcard eco/lost-irq/*.patch)) derivative/$(DERIV_NAME)/rtl.patch
DERIV_CONFIG := signoff/$(TOP)_$(DERIV_NAME).toml
DERIV_OUTLINE := views/eco2/$(TOP).lef

.PHONY: derivative-src derivative-synth derivative-place derivative derivative-function

# patched copies of rtl/ and tb/
derivative-src: $(DERIV_SRC)/applied
$(eval $(call digest,derivative_src,$(RTL_FILES) $(wildcard rtl/macro/*.sv tb/*.sv tb/models/*.sv) $(DERIV_PATCHES)))
$(DERIV_SRC)/applied: $(call digest_of,derivative_src)
	rm -rf $(DERIV_SRC)
	mkdir -p $(DERIV_SRC)
	cp -r rtl tb $(DERIV_SRC)/
	for patch in $(DERIV_PATCHES); do patch -s -p1 -d $(DERIV_SRC) < $$patch || exit 1; done
	cp $< $@

DERIV_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 DERIV_LEVEL=1 FLOW_DIR=$(DERIV_FLOW) \
	RTL_FILES="$(DERIV_RTL)" VIEWS_DIR=$(DERIV_VIEWS) CHECKS_DIR=$(DERIV_DIR)/checks \
	HANDOFF_DIR=$(DERIV_DIR)/handoff FLOORPLAN_SCRIPT=floorplan_outline \
	FLOORPLAN_INPUTS=$(DERIV_OUTLINE) FLOW_OUTLINE_LEF=$(DERIV_OUTLINE)

derivative-synth: derivative-src
	$(DERIV_MAKE) synth

derivative-place: derivative-src
	$(DERIV_MAKE) place

derivative: derivative-src
	$(DERIV_MAKE) final gds views

# ci: lock, design, bench and mutants of the derivative's configuration
derivative-function: derivative-src
	signoff run $(DERIV_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/derivative_function
