SIGNOFF_RUN := flow/signoff_run.sh

.PHONY: signoff signoff-checks signoff-summary

# Both levels are rebuilt to GDS, then signed off and checked by the project's scripts.
# This takes hours, so it runs outside CI. Every step is listed in build/signoff/summary.txt.
# SIGNOFF_LEVELS=gsa_cluster signs off the top alone, beside a tile run folder kept from
# before on the same tile; SIGNOFF_JOBS sets the command's -j (8 unless given).
signoff:
	$(SIGNOFF_RUN) build signoff scripts

# sign-off runs and scripts on the databases in hand
signoff-checks:
	$(SIGNOFF_RUN) signoff scripts

signoff-summary:
	$(SIGNOFF_RUN) summary
