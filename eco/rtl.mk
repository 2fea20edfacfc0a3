# Release 1.2's RTL: the ECO's RTL change applied to a copy of rtl/
#
# The grade's and the derivative's RTL start from this copy, and the clock gate, control
# register, start queue and lane checks of the wolin_fau level run on it.

ECO_RTL_DIR := $(ECO_DIR)/rtl

.PHONY: eco-rtl

$(ECO_RTL_FILES) &: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	patch -s -p2 -d $(ECO_RTL_DIR) < eco/rtl.patch
	touch $(ECO_RTL_FILES)

eco-rtl: $(ECO_RTL_FILES)
