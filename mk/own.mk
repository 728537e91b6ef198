# the project's own checks of what sign-off does not measure; each fragment in mk/ adds its targets
.PHONY: own-checks
own-checks:
	@echo "own-checks: every check passed"
