# equivalence proofs of the surviving mutants that change no port, and the faults each must refuse
.PHONY: formal
formal:
	BUILD_DIR=$(BUILD) formal/check
