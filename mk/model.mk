# ---------------------------------------------------------------------------
# model.mk  Murphi protocol model checks (make model)
# ---------------------------------------------------------------------------

MODEL_SRC   := model/murphi
MODEL_OUT   := build/model
MODEL_LIMIT := 300
MODEL_RUMUR := rumur --quiet --threads 4 --pack-state off
MODEL_CC    := cc -O2 -mcx16

# run name, model, deadlock mode, sed edits, expected error ('' = none)
# A run that expects an error passes only if the verifier stops on exactly
# that error, so a fault variant that stops failing is caught.
define model_run
	@mkdir -p $(MODEL_OUT)
	@sed $(4) $(MODEL_SRC)/$(2).m > $(MODEL_OUT)/$(1).m
	@$(MODEL_RUMUR) --deadlock-detection $(3) $(MODEL_OUT)/$(1).m -o $(MODEL_OUT)/$(1).c
	@$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@start=$$(date +%s); rc=0; \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || rc=$$?; \
	secs=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$(1).log | tail -1); \
	printf '%-16s rc=%-3s %4ss  %s\n' $(1) $$rc $$secs "$$states" | tee -a $(MODEL_OUT)/summary.txt; \
	if [ $$rc -eq 124 ]; then echo "$(1): time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ -z '$(5)' ]; then \
	  [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$(1).log \
	    || { echo "$(1): error, see $(MODEL_OUT)/$(1).log"; exit 1; }; \
	else \
	  [ $$rc -eq 1 ] && grep -q '$(5)' $(MODEL_OUT)/$(1).log \
	    || { echo "$(1): expected '$(5)', see $(MODEL_OUT)/$(1).log"; exit 1; }; \
	fi
endef

MSG_FAULT  = -e 's/^  FAULT    : 0;/  FAULT    : $(1);/'
PIPE_FAULT = -e 's/^  FAULT      : 0;/  FAULT      : $(1);/'
PIPE_DEEP  = -e 's/^  REQUESTS : 3;/  REQUESTS : 4;/' -e 's/^  ALLKINDS : true;/  ALLKINDS : false;/'
MSG_SHORT  = -e 's/^  ENTRIES  : 3;/  ENTRIES  : 2;/'
RELEASE_11 = -e 's/^  ECO1     : true;/  ECO1     : false;/'
PIPE_LINE3 = -e 's/^  SECTORS  : 2;/  SECTORS  : 3;/' -e 's/^  STORES   : true;/  STORES   : false;/'

.PHONY: model model-clean model-msg model-pipe model-pipe-deep model-faults

model: model-clean model-msg model-pipe model-pipe-deep model-faults
	@cat $(MODEL_OUT)/summary.txt

model-clean:
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt

# ---------------------------------------------------------------------------
# Nominal runs
# ---------------------------------------------------------------------------

# Release 1.2 rules, then release 1.1 rules (names ending in _11)

model-msg:
	$(call model_run,msg,whelk_msg,stuck,-e '',)
	$(call model_run,msg_short,whelk_msg,stuck,$(MSG_SHORT),)
	$(call model_run,msg_11,whelk_msg,stuck,$(RELEASE_11),)

model-pipe:
	$(call model_run,pipe,whelk_pipe,stuttering,-e '',)
	$(call model_run,pipe_11,whelk_pipe,stuttering,$(RELEASE_11),)

model-pipe-deep:
	$(call model_run,pipe_deep,whelk_pipe,stuttering,$(PIPE_DEEP),)
	$(call model_run,pipe_deep_11,whelk_pipe,stuttering,$(PIPE_DEEP) $(RELEASE_11),)
	$(call model_run,pipe_line3,whelk_pipe,stuttering,$(PIPE_LINE3),)

# ---------------------------------------------------------------------------
# Fault variants, each must stop on its own error
# ---------------------------------------------------------------------------

model-faults:
	$(call model_run,msg_r1,whelk_msg,stuck,$(call MSG_FAULT,1),fill credits conserved)
	$(call model_run,msg_r2,whelk_msg,stuck,$(call MSG_FAULT,2),response queue overflow)
	$(call model_run,msg_r4,whelk_msg,stuck,$(call MSG_FAULT,3),one entry per slot and sector)
	$(call model_run,msg_r8,whelk_msg,stuck,$(call MSG_FAULT,4),miss credits conserved)
	$(call model_run,msg_c2,whelk_msg,stuck,$(call MSG_FAULT,5),deadlock)
	$(call model_run,pipe_c1,whelk_pipe,stuttering,$(call PIPE_FAULT,1),line valid in one way only)
	$(call model_run,pipe_bubble,whelk_pipe,stuttering,$(call PIPE_FAULT,2),tag macro read and written)
	$(call model_run,pipe_r3,whelk_pipe,stuttering,$(call PIPE_FAULT,3),pending install entry points)
	$(call model_run,pipe_c2,whelk_pipe,stuttering,$(call PIPE_FAULT,4),deadlock)
	$(call model_run,pipe_race,whelk_pipe,stuttering,$(call PIPE_FAULT,5) $(PIPE_DEEP),target merged after the fill)
	$(call model_run,pipe_gap,whelk_pipe,stuttering,$(call PIPE_FAULT,6),data pair used by S3)
	$(call model_run,pipe_turn,whelk_pipe,stuttering,$(call PIPE_FAULT,7),fill waits for two requests)
	$(call model_run,msg_cut,whelk_msg,stuck,$(call MSG_FAULT,6) $(MSG_SHORT),whole-line load fetches every missing sector)
	$(call model_run,pipe_dropheld,whelk_pipe,stuttering,$(call PIPE_FAULT,8),tag word matches the data pair)
	$(call model_run,pipe_dropquiet,whelk_pipe,stuttering,$(call PIPE_FAULT,9),tag word matches the data pair)
	$(call model_run,pipe_dropway,whelk_pipe,stuttering,$(call PIPE_FAULT,10),tag word matches the data pair)
	$(call model_run,pipe_early,whelk_pipe,stuttering,$(call PIPE_FAULT,11),load replayed twice for entries)
	$(call model_run,pipe_cut,whelk_pipe,stuttering,$(call PIPE_FAULT,12),whole-line load fetches every missing sector)
	$(call model_run,pipe_waitfour,whelk_pipe,stuttering,$(call PIPE_FAULT,13),load held at issue with an entry expected)
	$(call model_run,pipe_need,whelk_pipe,stuttering,$(call PIPE_FAULT,14),load replayed twice for entries)
	$(call model_run,pipe_nocheck,whelk_pipe,stuttering,$(call PIPE_FAULT,15),load issued with no entry expected)
	$(call model_run,pipe_fwdwrite,whelk_pipe,stuttering,$(call PIPE_FAULT,16),fill writes the current tag word)
