# METAL REVISION 1
# Revision 1's RTL, model and bench are the base files with the patches in eco/ applied to copies, so
# that a later fix of the base reaches both. The base top stays the ECO's start.
ECO_SOURCE := build/eco1
ECO_RTL_PATCH := eco/rtl.patch

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE)/rtl/.patched

$(ECO_SOURCE)/rtl/.patched: $(wildcard rtl/*.sv) $(ECO_RTL_PATCH)
	rm -rf $(ECO_SOURCE)/rtl
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	touch $@

-include eco/bench.mk
