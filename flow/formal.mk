SBY ?= sby
IDLE_PROOF = $(BUILD)/formal/idle_ctrl
IDLE_PROOF_SOURCES = rtl/gba_pkg.sv rtl/gba_reset_pipe.sv rtl/gba_idle_ctrl.sv \
  formal/gba_idle_ctrl_proof.sv formal/gba_idle_ctrl.sby

.PHONY: proof-idle-ctrl proof-idle-ctrl-case

# The top's surviving mutant, sleep_req stuck at 1 in the asleep term, made
# from the RTL. The rule fails when the line is not found.
$(IDLE_PROOF)/src/gba_idle_ctrl_mutant.sv: rtl/gba_idle_ctrl.sv
	@mkdir -p $(@D)
	@sed -e 's/^module gba_idle_ctrl (/module gba_idle_ctrl_mutant (/' \
	  -e "s/^\( *asleep <= \)sleep_req && keep/\11'b1 \&\& keep/" $< > $@.part
	@test "$$(diff $< $@.part | grep -c '^>')" = 2 || { rm -f $@.part; echo "FAIL the mutation does not apply to $<"; exit 1; }
	@mv $@.part $@

# one task of the job, with its verdict and time; $(1) task
define idle_proof
rm -rf $(IDLE_PROOF)/$(1); \
cp $(IDLE_PROOF_SOURCES) $(IDLE_PROOF)/src/; \
start=$$(date +%s); \
(cd $(IDLE_PROOF)/src && $(SBY) -f -d ../$(1) gba_idle_ctrl.sby $(1)) > $(IDLE_PROOF)/$(1).log 2>&1; \
echo "$(1): $$(awk '{ print $$1 }' $(IDLE_PROOF)/$(1)/status 2>/dev/null || echo 'no verdict') in $$(( $$(date +%s) - start )) s"
endef

# PASS when the RTL's controller and the mutant give the same outputs under
# the interface's rules (unbounded, abc pdr), and every cover of the states in
# which the mutated term is evaluated is reached
proof-idle-ctrl: $(IDLE_PROOF)/src/gba_idle_ctrl_mutant.sv $(IDLE_PROOF_SOURCES)
	@$(call idle_proof,prove); \
	  grep -hE 'engine_0: (Property proved|Proved output)|summary: engine_0 .* returned' $(IDLE_PROOF)/prove.log | sed 's/^.*\] /prove: /'; \
	  $(call idle_proof,cover); \
	  grep -h 'reached cover statement' $(IDLE_PROOF)/cover.log | sed 's/^.*summary: */cover: /'; \
	  if grep -q '^PASS' $(IDLE_PROOF)/prove/status 2>/dev/null && grep -q '^PASS' $(IDLE_PROOF)/cover/status 2>/dev/null; \
	  then echo "PASS proof-idle-ctrl"; else echo "FAIL proof-idle-ctrl, logs in $(IDLE_PROOF)"; exit 1; fi

# The same proof without the link rule must fail on the mutant's outputs: a
# valid withdrawn before its beat transfers lets the mutant skip draining.
proof-idle-ctrl-case: $(IDLE_PROOF)/src/gba_idle_ctrl_mutant.sv $(IDLE_PROOF_SOURCES)
	@$(call idle_proof,case); \
	  grep -hE 'failed assertion|counterexample trace' $(IDLE_PROOF)/case.log | sed 's/^.*summary: */case: /'; \
	  grep -q '^FAIL' $(IDLE_PROOF)/case/status 2>/dev/null \
	  && grep -q 'failed assertion gba_idle_ctrl_proof.same_outputs' $(IDLE_PROOF)/case.log \
	  && echo "proof-idle-ctrl fails when the link valid may fall before its transfer, as it must"
