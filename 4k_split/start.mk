# Start of the 4K square-division revision, included by the Makefile

# The revision is made in metal and vias alone, so it must start from the derivative's layout as made in
# release 1.4, not from what the scripts build today. 4k_split/derivative.digest.gz lists that layout's objects,
# compressed without a name or date, so that the same layout always gives the same file.
SPLIT_DIGEST = 4k_split/derivative.digest.gz
SPLIT_START_DEF = $(FOURK)/flow/9_route.def
SPLIT_START_CHECKS = $(FOURK)/checks/split_start

.PHONY: 4k-split-digest 4k-split-start-check test-4k-split-start-check

# Digest of the made layout
# Written once, from the routed derivative of release 1.4, and committed.
4k-split-digest:
	$(call need_file,4k-split-digest,$(SPLIT_START_DEF))
	$(PYTHON) flow/layout_digest.py write $(SPLIT_START_DEF) "the release 1.4 routed derivative" \
		| gzip -n -9 > $(SPLIT_DIGEST).new
	@mv -f $(SPLIT_DIGEST).new $(SPLIT_DIGEST)
	@zcat $(SPLIT_DIGEST) | head -2; zcat $(SPLIT_DIGEST) | tail -1

# Present routed derivative against the digest
4k-split-start-check:
	$(call need_file,4k-split-start-check,$(SPLIT_DIGEST))
	$(call need_file,4k-split-start-check,$(SPLIT_START_DEF))
	$(PYTHON) flow/layout_digest.py compare $(SPLIT_DIGEST) $(SPLIT_START_DEF)

# The check must fail a copy with one filler moved by a site (0.054 um) and name that filler first.
test-4k-split-start-check:
	$(call need_file,test-4k-split-start-check,$(SPLIT_DIGEST))
	$(call need_file,test-4k-split-start-check,$(SPLIT_START_DEF))
	@mkdir -p $(SPLIT_START_CHECKS)
	@rm -f $(SPLIT_START_CHECKS)/filler_moved.txt
	awk -v moved=$(SPLIT_START_CHECKS)/filler_moved.txt \
		'/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !done && $$2 ~ /^FILLER_/ && $$3 ~ /^FILLER/ && / PLACED \( / { \
			for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break }; \
			print $$2 > moved; done = 1 } { print }' \
		$(SPLIT_START_DEF) > $(SPLIT_START_CHECKS)/filler_moved.def
	@test -s $(SPLIT_START_CHECKS)/filler_moved.txt \
		|| { echo "FAIL test-4k-split-start-check: no filler to move in $(SPLIT_START_DEF)"; exit 1; }
	@filler=$$(cat $(SPLIT_START_CHECKS)/filler_moved.txt); \
	log=$(SPLIT_START_CHECKS)/filler_moved.log; \
	if $(PYTHON) flow/layout_digest.py compare $(SPLIT_DIGEST) $(SPLIT_START_CHECKS)/filler_moved.def > $$log 2>&1; then \
		cat $$log; echo "FAIL test-4k-split-start-check: the copy with $$filler moved passed"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q "^FAIL layout digest: 1 of [0-9]* objects .*, first inst $$filler$$" $$log; then \
		echo "PASS test-4k-split-start-check: the copy with $$filler moved by one site fails, naming it"; \
	else \
		echo "FAIL test-4k-split-start-check: the copy with $$filler moved failed without naming it alone"; exit 1; \
	fi
