# Start of the split-quadrant and chroma-bypass revisions, included by the Makefile

# Both revisions are made from the routed base, so they must start from the base whose layers were made in
# release 1.7. base/layout.digest.gz lists that layout's objects and is written with make base-digest, which
# takes another DEF or description on the command line (BASE_DEF=, BASE_SOURCE=) when the base is
# released again. The revisions' layout changes wait for base-start-check.
BASE_DIGEST = base/layout.digest.gz
BASE_DEF ?= $(FLOW)/9_route.def
BASE_SOURCE ?= the release 1.7 routed base
BASE_START_CHECKS = $(CHECKS)/base_start

.PHONY: base-digest base-start-check test-base-start-check

# Digest of the made layout
base-digest:
	$(call need_file,base-digest,$(BASE_DEF))
	$(PYTHON) flow/layout_digest.py write $(BASE_DEF) "$(BASE_SOURCE)" | gzip -n -9 > $(BASE_DIGEST).new
	@mv -f $(BASE_DIGEST).new $(BASE_DIGEST)
	@zcat $(BASE_DIGEST) | head -2; zcat $(BASE_DIGEST) | tail -1

# Present routed base against the digest
base-start-check: $(FLOW)/9_route.odb
	$(call need_file,base-start-check,$(BASE_DIGEST))
	$(call need_file,base-start-check,$(BASE_DEF))
	$(PYTHON) flow/layout_digest.py compare $(BASE_DIGEST) $(BASE_DEF)

# The check must fail a copy with one filler moved by a site and name that filler.
test-base-start-check:
	$(call need_file,test-base-start-check,$(BASE_DIGEST))
	$(call need_file,test-base-start-check,$(BASE_DEF))
	$(call digest_damage,test-base-start-check,$(BASE_DIGEST),$(BASE_DEF),$(BASE_START_CHECKS),filler)
	@echo "PASS test-base-start-check: the copy with $$(cut -d' ' -f2 $(BASE_START_CHECKS)/filler_moved.txt) moved by one site fails, naming it"
