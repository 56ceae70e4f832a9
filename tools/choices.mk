# Choices of release 1.2's synthesis, for the respin trials' SYNTH_LIKE, included by the Makefile
# The base's and the grade's synthesis runs again on release 1.2's RTL, read from git, and keeps only the
# choices that it reports. The netlists equal release 1.2's.

CHOICES_COMMIT = 9377354
CHOICES_BUILD = build/choices

.PHONY: respin-choices
respin-choices:
	@rm -rf $(CHOICES_BUILD) && mkdir -p $(CHOICES_BUILD)/src
	git archive $(CHOICES_COMMIT) rtl constraints | tar -x -C $(CHOICES_BUILD)/src
	cd $(CHOICES_BUILD)/src && $(SYNTH:tools/%=$(CURDIR)/tools/%) millpond_shr ../base/synth.v ../base/reports \
		constraints/func.sdc rtl/files.f "$(SYNTH_VTS)" > ../base.log 2>&1
	cd $(CHOICES_BUILD)/src && $(SYNTH:tools/%=$(CURDIR)/tools/%) millpond_shr ../grade/synth.v ../grade/reports \
		constraints/func_1250.sdc rtl/files.f "$(SYNTH_VTS)" > ../grade.log 2>&1
	cp $(CHOICES_BUILD)/base/reports/synth_choices.txt tools/choices/millpond_shr.txt
	cp $(CHOICES_BUILD)/grade/reports/synth_choices.txt tools/choices/millpond_shr_1250.txt
