# Formal proofs that release 1.4's rotator and March engine clock gate behave at their ports as release 1.3's

FORMAL := $(BUILD)/formal
FORMAL_SOURCES := tests/formal
FORMAL_OLD_RTL := $(ECO13)/src/rtl
FORMAL_NEW_RTL := $(REL14)/src/rtl

.PHONY: check-formal-rel14 check-formal-rel14-self-test

# Run folders
# Both releases' rotators are elaborated together, so release 1.3's is renamed. A damaged copy takes the place of
# one source, and it must differ from the original, so a pattern that stops matching is an error.
define formal_rotator
rm -rf $(1) && mkdir -p $(1)/src
cp $(FORMAL_SOURCES)/rotator.sby $(1)/
cp $(FORMAL_SOURCES)/clock_gate_model.sv $(FORMAL_SOURCES)/rotator_miter.sv $(FORMAL_NEW_RTL)/cs_pkg.sv $(1)/src/
sed 's/^module cs_rotator$$/module cs_rotator_rel13/' $(FORMAL_OLD_RTL)/cs_rotator.sv > $(1)/src/cs_rotator_rel13.sv
grep -q '^module cs_rotator_rel13$$' $(1)/src/cs_rotator_rel13.sv
sed $(2) $(FORMAL_NEW_RTL)/cs_rotator.sv > $(1)/src/cs_rotator.sv
endef

define formal_mbist
rm -rf $(1) && mkdir -p $(1)/src
cp $(FORMAL_SOURCES)/mbist.sby $(1)/
cp $(FORMAL_SOURCES)/clock_gate_model.sv $(FORMAL_NEW_RTL)/cs_mbist.sv $(1)/src/
sed $(2) $(FORMAL_SOURCES)/mbist_miter.sv > $(1)/src/mbist_miter.sv
endef

# Proofs
# sby exits with 0 only on a full proof. An undecided induction step (4) or a tool error (16) fails the target.
check-formal-rel14: rel14-src eco13-src
	$(call formal_rotator,$(FORMAL)/rotator,-e '')
	cd $(FORMAL)/rotator && sby -f rotator.sby proof > sby.log 2>&1 || (tail -20 sby.log; false)
	grep -q '^PASS' $(FORMAL)/rotator/rotator_proof/status
	$(call formal_mbist,$(FORMAL)/mbist,-e '')
	cd $(FORMAL)/mbist && sby -f mbist.sby proof > sby.log 2>&1 || (tail -20 sby.log; false)
	grep -q '^PASS' $(FORMAL)/mbist/mbist_proof/status
	@grep -h -E 'summary: (Elapsed clock|successful)|DONE' $(FORMAL)/rotator/sby.log $(FORMAL)/mbist/sby.log

# Self-test: the same proofs on damaged copies must find a counterexample from reset (sby's FAIL, exit 2).
# Bank 0 of the rotator is clocked in every active cycle, and the March engine's gate misses the cycle after a start.
check-formal-rel14-self-test: rel14-src eco13-src
	$(call formal_rotator,$(FORMAL)/rotator_damaged,-e 's/(active && bank_sel\[b\])/(active \&\& (bank_sel[b] || b == 0))/')
	! cmp -s $(FORMAL_NEW_RTL)/cs_rotator.sv $(FORMAL)/rotator_damaged/src/cs_rotator.sv
	cd $(FORMAL)/rotator_damaged && sby -f rotator.sby damaged > sby.log 2>&1; test $$? -eq 2 || (tail -20 sby.log; false)
	grep -q 'counterexample trace \[basecase\]' $(FORMAL)/rotator_damaged/sby.log
	$(call formal_mbist,$(FORMAL)/mbist_damaged,-e 's/(start || start_d || busy_d)/(start || busy_d)/')
	! cmp -s $(FORMAL_SOURCES)/mbist_miter.sv $(FORMAL)/mbist_damaged/src/mbist_miter.sv
	cd $(FORMAL)/mbist_damaged && sby -f mbist.sby damaged > sby.log 2>&1; test $$? -eq 2 || (tail -20 sby.log; false)
	grep -q 'counterexample trace \[basecase\]' $(FORMAL)/mbist_damaged/sby.log
	@grep -h -E 'summary: (Elapsed clock|counterexample|  failed assertion)|DONE' $(FORMAL)/rotator_damaged/sby.log \
	  $(FORMAL)/mbist_damaged/sby.log
