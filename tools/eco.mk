# Functional ECO 1 (eco/eco1/, doc/flow.rst, section Functional ECO 1).
#
# The released rtl/ and tb/ stay as they are. eco1-src copies them under
# the build folder and applies each patch of eco/eco1/ in name order, with
# no fuzz, so that a patch that no longer fits stops the build. The ECO
# design files (designs/*_eco1.json) name the patched copy.

ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/eco1/*.patch))

.PHONY: eco1-src
eco1-src:
	@mkdir -p $(ECO1_DIR) && tmp=$$(mktemp -d $(ECO1_DIR)/src.XXXXXX) && \
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $$tmp/ && \
	for p in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $$tmp < $$p \
	    || { echo "eco1-src: $$p does not apply"; rm -rf $$tmp; exit 1; }; \
	  echo "eco1-src: applied $$(basename $$p)"; \
	done; \
	if [ -d $(ECO1_SRC) ] && diff -r -q $(ECO1_SRC) $$tmp > /dev/null; then \
	  rm -rf $$tmp; echo "eco1-src: unchanged"; \
	else rm -rf $(ECO1_SRC) && mv $$tmp $(ECO1_SRC); fi
