# Revision 2: the frozen RTL and bench with the revision-2 patches applied, in build/rev2/src

REV2_SRC := build/rev2/src
REV2_PATCHES := eco/rev2.patch eco/rev2-bench.patch

# The frozen trees are taken from the commit, so that edits in progress in rtl/ and tb/ stay out of them
REV2_FROZEN := HEAD

.PHONY: rev2-sources rev2-always
rev2-sources: $(REV2_SRC)/applied

# Content stamp of the frozen trees and the patches, rewritten only when the digest changes
build/rev2/sources.sha: rev2-always
	mkdir -p $(@D)
	{ git rev-parse $(REV2_FROZEN):rtl $(REV2_FROZEN):tb; cat $(REV2_PATCHES); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV2_SRC)/applied: build/rev2/sources.sha
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	git archive $(REV2_FROZEN) rtl tb | tar -x -C $(REV2_SRC)
	for file in $(REV2_PATCHES); do \
	  patch -d $(REV2_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	cp $< $@

# Layout
# The allocator patch on the routed fabric, its views and the revision-2 top
include eco/rev2_layout.mk

# Frozen except lists
# The cells of revision 1's layout that each revision-2 ECO moved, turned or removed, written into the
# level's configuration. Run after a new revision-1 layout, once the ECOs are built, and commit the result.
.PHONY: rev2-except
rev2-except:
	python3 eco/rev2_except.py --start $(call kse_results,kse_fabric)/6_final.def \
	  --eco $(kse_rev2_results)/6_final.def --toml signoff/kse_fabric-rev2.toml
	python3 eco/rev2_except.py --start $(KSE_REV2_TOP_START)/6_final.def \
	  --eco $(kse_rev2_top_results)/6_final.def --toml signoff/kse_top-rev2.toml
