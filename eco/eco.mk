# ============================================================================
# eco.mk : patched copy of the sources for the credit ECO
# ============================================================================

ECO_SRC        := build/eco/src
ECO_PATCHES    := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_CASES      := eco/cases
ECO_CASE_CHECK := build/eco/cases-check

.PHONY: eco-src eco-cases eco-cases-check

# The copy is made again from scratch every time, since it takes a second
# and a partial patch must never survive into it.
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: $(ECO_SRC) holds rtl, model, tb and tests with $(words $(ECO_PATCHES)) patches"

# Case files of the ECO, written by the patched model
eco-cases: eco-src
	python3 $(ECO_SRC)/model/cases.py --directory $(ECO_CASES)

# The committed case files must be those that the patched model writes.
eco-cases-check: eco-src
	rm -rf $(ECO_CASE_CHECK) && mkdir -p $(ECO_CASE_CHECK)
	python3 $(ECO_SRC)/model/cases.py --directory $(ECO_CASE_CHECK)
	diff -r $(ECO_CASE_CHECK) $(ECO_CASES) > build/eco/cases-check.diff \
	  || { head -20 build/eco/cases-check.diff; echo "eco: eco/cases differ from the patched model"; exit 1; }
	@echo "eco: eco/cases match the patched model"
