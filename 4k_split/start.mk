# Start and result of the 4K square-division revision, included by the Makefile

# The revision is made in metal and vias alone, so it must start from the derivative's layout as made in
# release 1.7, not from what the scripts build today. 4k_split/derivative.digest.gz lists that layout's objects,
# compressed without a name or date, so that the same layout always gives the same file.
SPLIT_DIGEST = 4k_split/derivative.digest.gz
SPLIT_START_DEF = $(FOURK)/flow/9_route.def
SPLIT_START_CHECKS = $(FOURK)/checks/split_start

.PHONY: 4k-split-digest 4k-split-start-check test-4k-split-start-check

# Digest of the made layout
# Written once, from the routed derivative of release 1.7, and committed.
4k-split-digest:
	$(call need_file,4k-split-digest,$(SPLIT_START_DEF))
	$(PYTHON) flow/layout_digest.py write $(SPLIT_START_DEF) "the release 1.7 routed derivative" \
		| gzip -n -9 > $(SPLIT_DIGEST).new
	@mv -f $(SPLIT_DIGEST).new $(SPLIT_DIGEST)
	@zcat $(SPLIT_DIGEST) | head -2; zcat $(SPLIT_DIGEST) | tail -1

# Present routed derivative against the digest
4k-split-start-check:
	$(call need_file,4k-split-start-check,$(SPLIT_DIGEST))
	$(call need_file,4k-split-start-check,$(SPLIT_START_DEF))
	$(PYTHON) flow/layout_digest.py compare $(SPLIT_DIGEST) $(SPLIT_START_DEF)

# The check must fail a copy with one filler moved by a site and name that filler.
test-4k-split-start-check:
	$(call need_file,test-4k-split-start-check,$(SPLIT_DIGEST))
	$(call need_file,test-4k-split-start-check,$(SPLIT_START_DEF))
	$(call digest_damage,test-4k-split-start-check,$(SPLIT_DIGEST),$(SPLIT_START_DEF),$(SPLIT_START_CHECKS),filler)
	@echo "PASS test-4k-split-start-check: the copy with $$(cut -d' ' -f2 $(SPLIT_START_CHECKS)/filler_moved.txt) moved by one site fails, naming it"

# Routed revision
# The change reads scripts that the other layouts share (the spare change, for one), so an edit made for them
# could move the revision's metal while its own checks still pass. 4k_split/revision.digest.gz holds the
# routed revision of release 1.7, and the revision as rebuilt must match it object for object.
SPLIT_REVISION_DIGEST = 4k_split/revision.digest.gz
SPLIT_REVISION_DEF ?= $(FOURK_SPLIT)/9_route.def
SPLIT_REVISION_SOURCE ?= the release 1.7 routed square-division revision
SPLIT_REVISION_CHECKS = $(FOURK_SPLIT_CHECKS)/revision

.PHONY: 4k-split-revision-digest 4k-split-revision-check test-4k-split-revision-check

4k-split-revision-digest:
	$(call need_file,4k-split-revision-digest,$(SPLIT_REVISION_DEF))
	$(PYTHON) flow/layout_digest.py write $(SPLIT_REVISION_DEF) "$(SPLIT_REVISION_SOURCE)" \
		| gzip -n -9 > $(SPLIT_REVISION_DIGEST).new
	@mv -f $(SPLIT_REVISION_DIGEST).new $(SPLIT_REVISION_DIGEST)
	@zcat $(SPLIT_REVISION_DIGEST) | head -2; zcat $(SPLIT_REVISION_DIGEST) | tail -1

4k-split-revision-check:
	$(call need_file,4k-split-revision-check,$(SPLIT_REVISION_DIGEST))
	$(call need_file,4k-split-revision-check,$(SPLIT_REVISION_DEF))
	$(PYTHON) flow/layout_digest.py compare $(SPLIT_REVISION_DIGEST) $(SPLIT_REVISION_DEF)

# A filler moved by a site and, in a second copy, a via of a signal net moved by a track must each fail the
# check and be named. The via stands for a change in metal alone, which is what a shared script would make.
test-4k-split-revision-check:
	$(call need_file,test-4k-split-revision-check,$(SPLIT_REVISION_DIGEST))
	$(call need_file,test-4k-split-revision-check,$(SPLIT_REVISION_DEF))
	$(call digest_damage,test-4k-split-revision-check,$(SPLIT_REVISION_DIGEST),$(SPLIT_REVISION_DEF),$(SPLIT_REVISION_CHECKS),filler)
	$(call digest_damage,test-4k-split-revision-check,$(SPLIT_REVISION_DIGEST),$(SPLIT_REVISION_DEF),$(SPLIT_REVISION_CHECKS),via)
	@echo "PASS test-4k-split-revision-check: the copies with $$(cut -d' ' -f2 $(SPLIT_REVISION_CHECKS)/filler_moved.txt) moved by one site and a via of net $$(cut -d' ' -f2- $(SPLIT_REVISION_CHECKS)/via_moved.txt) moved by one track fail, each naming it"
