# Sign-off and continuous integration

.PHONY: ci signoff
ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh
