# Release 2.2: the update hold as a metal-only change of the top on the 2.1 base

R22_DIR := $(BUILD)/r22
R22_SRC := $(R22_DIR)/src
R22_RTL_PATCH := eco/upd_hold.patch
R22_BENCH_PATCH := $(wildcard eco/upd_hold.bench.patch)
R22_PATCHES := $(R22_RTL_PATCH) $(R22_BENCH_PATCH)

# frozen files that the patches change, copied before they are applied
R22_TREE := rtl tb model designs tests/reset_edges

# Copy the frozen sources and apply both patches, so that the 2.2 benches, the change stage
# and the 2.2 sign-off read one tree.
$(R22_DIR)/src.stamp: FORCE
	@mkdir -p $(R22_DIR)
	@$(STAMP) $@ "$(R22_PATCHES)" $(R22_PATCHES) $(sort $(shell find $(R22_TREE) -type f))
$(R22_SRC)/applied: $(R22_DIR)/src.stamp
	@rm -rf $(R22_SRC) && mkdir -p $(R22_SRC)/tests
	@cp -r rtl tb model designs $(R22_SRC)/ && cp -r tests/reset_edges $(R22_SRC)/tests/
	@for patch in $(R22_PATCHES); do \
	  patch -p1 -s -d $(R22_SRC) < $$patch || exit 1; \
	  echo "[r22] applied $$patch"; \
	done
	@touch $@

.PHONY: r22-src
r22-src: $(R22_SRC)/applied
