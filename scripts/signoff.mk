# Sign-off and continuous integration

.PHONY: ci
ci:
	bash scripts/ci.sh
