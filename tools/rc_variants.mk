# THE LAYOUT TOOL'S EXTRACTION IN ITS VARIANTS
# The routed tile extracted by the layout tool plainly, with the final extraction's depth, reach and coupling
# threshold, and with each of its older engines, each against the final extraction (a report).
RC_VARIANTS := plain final_settings f48ff27f e6c046fa 164eeb49 79f63564
RC_VARIANT_WORK := build/checks/rc_variants

.PHONY: rc-variants

rc-variants:
	@test -f $(RC_TILE_SPEF) || { echo "rc-variants: no $(RC_TILE_SPEF); run make tile-rc"; exit 1; }
	rm -rf $(RC_VARIANT_WORK) && mkdir -p $(RC_VARIANT_WORK)
	for variant in $(RC_VARIANTS); do \
	    RC_ODB=$(TILE_RESULTS)/6_final.odb RC_RULES=$(RC_PLATFORM)/rcx_patterns.rules \
	    RC_SPEF=$(RC_VARIANT_WORK)/$$variant.spef RC_VARIANT=$$variant \
	    laypnr -threads 4 -exit -no_splash tools/rc_variants.tcl > $(RC_VARIANT_WORK)/$$variant.log 2>&1 \
	        || { tail -5 $(RC_VARIANT_WORK)/$$variant.log; exit 1; }; \
	done
	set -o pipefail; for variant in $(RC_VARIANTS); do \
	    $(RC_COMPARE) --spef $(RC_VARIANT_WORK)/$$variant.spef --reference $(RC_TILE_SPEF) \
	        --title "obt_tile, the layout tool's extraction, $$variant" || exit 1; \
	done | tee build/checks/rc_variants.txt
