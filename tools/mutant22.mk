# Mutant 22 of the sign-off's draw (record_owed never rises) against the design, from reset, with
# eqcheck. mutant22_proof.sh builds the scope, checks the synthesis of the changed copy and runs the
# proof. The wall budget is that of the run record Mutant 22 against the design.

MUTANT22_TOOLS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MUTANT22_PROJECT := $(patsubst %/,%,$(dir $(MUTANT22_TOOLS)))
MUTANT22_OUT = $(MUTANT22_PROJECT)/build/mutant22
MUTANT22_BUDGET_S = 2700
MUTANT22_RUN = BUDGET_WALL_S=$(MUTANT22_BUDGET_S) $(MUTANT22_TOOLS)/mutant22_proof.sh

.PHONY: mutant22-proof mutant22-proof-fault

# Only exit 0 passes. A difference (exit 1) leaves its inputs edge by edge in trace.txt.
mutant22-proof:
	status=0; $(MUTANT22_RUN) proof $(MUTANT22_PROJECT)/tests/cases/mutant22.patch || status=$$?; \
	if [ $$status -eq 1 ]; then \
		python3 $(MUTANT22_TOOLS)/trace_table.py $(MUTANT22_OUT)/proof/proof.vcd > $(MUTANT22_OUT)/proof/trace.txt; \
		echo "inputs of the difference in $(MUTANT22_OUT)/proof/trace.txt"; \
	fi; \
	test $$status -eq 0

# The same job on a copy in which record_busy never rises must end with exit 1 and a difference at
# an output. A pass, an undecided search (exit 2) or a crash fails the target.
mutant22-proof-fault:
	status=0; $(MUTANT22_RUN) fault $(MUTANT22_PROJECT)/tests/cases/mutant22_fault.patch || status=$$?; \
	test $$status -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANT22_OUT)/fault/proof.log
	grep 'Found difference for PO' $(MUTANT22_OUT)/fault/proof.log
	python3 $(MUTANT22_TOOLS)/trace_table.py $(MUTANT22_OUT)/fault/proof.vcd > $(MUTANT22_OUT)/fault/trace.txt
	tail -n 1 $(MUTANT22_OUT)/fault/trace.txt
