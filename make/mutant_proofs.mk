# Equivalence proofs of the mutants that the sign-off's mutant check leaves alive

ifeq ($(RTL_FILELIST),)
$(error make/mutant_proofs.mk takes the RTL list and libraries from the Makefile, so include it after them)
endif

MUTANT_PROOFS = $(BUILD)/mutant_proofs
MUTANT_PROOF_INPUTS = $(RTL_FILELIST) $(RTL_FILES) $(SLOW_LIBS) tools/mutant_proof.sh make/mutant_proofs.mk

# At most four threads
MUTANT_PROOF = THREADS=$(if $(filter 1 2 3,$(THREADS)),$(THREADS),4) $(MUTANT_EQUIVALENCE)

# Settings of each unit: its clock, its reset and the cycles it is held, and the inputs held
INTAKE_PROOF = MUTANT_CLOCK=clk MUTANT_RESET=core_rst_n=0 MUTANT_RESET_CYCLES=2 MUTANT_HELD=scan_en=0 \
    $(MUTANT_PROOF) mdfe_intake
MBIST_PROOF = MUTANT_CLOCK=clk MUTANT_RESET=rst_n=0 MUTANT_RESET_CYCLES=3 $(MUTANT_PROOF) mbist_view

# $(call mutant_sources,FOLDER,PATCH,EXTRA): a copy of the RTL files in FOLDER with PATCH applied, listed in
# FOLDER/mutant.f, and the RTL as written in FOLDER/reference.f, both with the files EXTRA at the end
define mutant_sources
rm -rf $(1)
mkdir -p $(1)
cp --parents $(RTL_FILES) $(1)
patch -s -p1 -F0 --no-backup-if-mismatch -d $(1) < $(2)
changed=$$(for file in $(RTL_FILES); do cmp -s $$file $(1)/$$file || echo $$file; done); \
    if [ -z "$$changed" ]; then echo "$(2) changed no RTL file"; exit 1; fi
printf '$(1)/%s\n' $(RTL_FILES) > $(1)/mutant.f
printf '%s\n' $(RTL_FILES) > $(1)/reference.f
$(if $(3),printf '%s\n' $(3) | tee -a $(1)/mutant.f >> $(1)/reference.f)
endef

# $(call prove,COMMAND,FOLDER): COMMAND run on the lists of FOLDER/sources, its output in FOLDER/proof.log and its
# exit in the shell variable status
prove = start=$$(date +%s); status=0; \
    $(1) $(2)/sources/reference.f $(2)/sources/mutant.f $(2)/proof 2>&1 | tee $(2)/proof.log || status=$$?; \
    echo "mutant proof: $$(($$(date +%s) - start)) s wall" | tee -a $(2)/proof.log

.PHONY: mutant-proofs mutant-proofs-fails

mutant-proofs: $(MUTANT_PROOFS)/intake_empty_term/proved

# The BIST proof behind the MBIST's unit gate gives no answer within its budget (run r13), so it stands apart
# from CI as an open item. The reference clears access_q as soon as the reset falls, while the mutant's access_q
# loads its 0 at the next unit clock edge, so the two differ for part of a cycle in every reset, behind a bist_en
# that is already low. The search found no relation between the registers in 300 to 400 s, with the clock gates taken
# as enables or with every register of the mutant kept by synthesis, and the tool refuses a reset pin held high
# after the reset.
.PHONY: mutant-proof-mbist mutant-proof-mbist-fails
mutant-proof-mbist: $(MUTANT_PROOFS)/mbist_access_unreset/proved

# A second beat lands only after the first has filled the landing buffer, so the landing count is never zero while
# beat_high_q is high, and the term never decides
$(MUTANT_PROOFS)/intake_empty_term/proved: tests/mutants/intake_empty_term.patch $(MUTANT_PROOF_INPUTS)
	$(call mutant_sources,$(@D)/sources,$<)
	$(call prove,$(INTAKE_PROOF),$(@D)); exit $$status
	touch $@

# The view takes the single-port access as the macro does, ANDed with BIST_EN. BIST_EN falls with the core reset,
# and the unreset access_q loads 0 at the first clock edge in that reset.
$(MUTANT_PROOFS)/mbist_access_unreset/proved: tests/mutants/mbist_access_unreset.patch tests/mutants/mbist_view.sv \
    $(MUTANT_PROOF_INPUTS)
	$(call mutant_sources,$(@D)/sources,$<,tests/mutants/mbist_view.sv)
	$(call prove,$(MBIST_PROOF),$(@D)); exit $$status
	touch $@

# $(call expect_difference,FOLDER,COMMAND,OUTPUT): the proof of COMMAND in FOLDER must end in exit 1, with a
# difference at OUTPUT
define expect_difference
$(call prove,$(2),$(1)); \
    if [ $$status -ne 1 ]; then echo "mutant proof gave exit $$status in $(1), not 1"; exit 1; fi
grep -q '^mutant proof: a difference was found$$' $(1)/proof.log
grep -q '^mutant proof: differs at $(3)$$' $(1)/proof.log
endef

PIN_VIEW = $(MUTANT_PROOFS)/mbist_access_pin/mbist_view.sv

# Proofs that must fail: the intake with ready_q inverted in the same term, and the BIST mutant with the access
# compared at the module's own pin, where the difference shows in the reset
mutant-proofs-fails: tests/mutants/intake_empty_ready.patch $(MUTANT_PROOF_INPUTS)
	$(call mutant_sources,$(MUTANT_PROOFS)/intake_empty_ready/sources,tests/mutants/intake_empty_ready.patch)
	$(call expect_difference,$(MUTANT_PROOFS)/intake_empty_ready,$(INTAKE_PROOF),boundary_grant_bist)
	echo "mutant proof found the difference, as it must"

mutant-proof-mbist-fails: tests/mutants/mbist_access_unreset.patch tests/mutants/mbist_view.sv $(MUTANT_PROOF_INPUTS)
	mkdir -p $(dir $(PIN_VIEW))
	sed 's/= sp_bist_access & bist_en;/= sp_bist_access;/' tests/mutants/mbist_view.sv > $(PIN_VIEW)
	! cmp -s tests/mutants/mbist_view.sv $(PIN_VIEW)
	$(call mutant_sources,$(MUTANT_PROOFS)/mbist_access_pin/sources,tests/mutants/mbist_access_unreset.patch,$(PIN_VIEW))
	$(call expect_difference,$(MUTANT_PROOFS)/mbist_access_pin,$(MBIST_PROOF),sp_bist_access_taken)
	echo "mutant proof found the difference, as it must"
