# Patched sources of release 1.4
# The series in eco/ is applied to a copy of rtl/, model/ and tb/ under the build folder, so that the checkout keeps
# the frozen sources of releases 1.0 to 1.3. The copy is made again when a patch or a frozen source changes.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(BUILD)/eco/stamps/src: FORCE
	@$(call top_stamp,eco/series $(ECO_PATCHES) $(shell find rtl model tb -type f | sort))

$(ECO_SRC)/applied: $(BUILD)/eco/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@
