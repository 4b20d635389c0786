# the project's own checks, on the final database unless STAGE names another
STAGE ?= 6_final
.PHONY: own-checks
own-checks:
	STAGE=$(STAGE) BUILD_DIR=$(BUILD) scripts/own_checks
