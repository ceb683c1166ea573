# Registers that the change alters, by equivalence of the two syntheses,
# included from eco/eco.mk

ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV_SCRIPTS := eco/equivalence.py eco/equivalence.tcl

.PHONY: eco-equiv eco-test-equiv

# Changed, new and removed registers; every register outside the port
# registers must prove equal
eco-equiv: $(ECO_EQUIV_DIR)/registers.txt
$(ECO_EQUIV_DIR)/registers.txt: $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_EQUIV_SCRIPTS)
	mkdir -p $(ECO_EQUIV_DIR)
	python3 eco/equivalence.py $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_EQUIV_DIR) 2>&1 \
		| tee $(ECO_EQUIV_DIR)/equivalence.log

# The same run with one stage 6 bit of u_dpd0_0 inverted in the patched
# netlist: it must fail on that register and on nothing else
eco-test-equiv: $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_EQUIV_SCRIPTS)
	mkdir -p $(ECO_EQUIV_DIR)_planted
	if python3 eco/equivalence.py $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_EQUIV_DIR)_planted --planted \
		> $(ECO_EQUIV_DIR)_planted/equivalence.log 2>&1; then \
		cat $(ECO_EQUIV_DIR)_planted/equivalence.log; echo "the equivalence run passed a planted change"; exit 1; fi
	cat $(ECO_EQUIV_DIR)_planted/equivalence.log
	test "$$(grep '^FAULT' $(ECO_EQUIV_DIR)_planted/summary.txt)" = 'FAULT u_dpd0_0.sum_i_6[15]$$_DFF_P_ unproven'
	grep -qxF 'u_dpd0_0 unproven u_dpd0_0.sum_i_6[15]$$_DFF_P_' $(ECO_EQUIV_DIR)_planted/registers.failed.txt
