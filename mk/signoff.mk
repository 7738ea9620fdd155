# SIGN-OFF
# Rebuilds both levels to GDS from this checkout, runs the signoff command at each level
# (the partition first, since the top's levels check reads its report) and the project's
# own checks, and ends with a line "signoff: N passed, N failed". PERIOD=1 stops after the
# top's global route and PERIOD=2 starts at its detailed route.

.PHONY: signoff
PERIOD ?= all

signoff:
	THREADS=$(THREADS) PERIOD=$(PERIOD) scripts/signoff.sh
