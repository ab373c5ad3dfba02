.PHONY: ci

ci:
	tests/ci.sh
