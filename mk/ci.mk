# What .ci/run calls on every landing
.PHONY: ci
ci:
	scripts/ci.sh
