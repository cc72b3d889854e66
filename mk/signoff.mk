# ---------------------------------------------------------------------------
# Release build: every level from a clean checkout to GDS, then the sign-off
# command on each level and the project's own checks. It takes hours and runs
# outside CI. Every step runs even after a failure, so that one run shows all
# misses, and the target fails if any step failed.

SIGNOFF_STEPS := \
  "partition to GDS|$(MAKE) final BLOCK=edge_channel" \
  "partition views|$(MAKE) views" \
  "top to GDS|$(MAKE) final BLOCK=baobab_tg" \
  "sign-off edge_channel|signoff run signoff/edge_channel.toml --record" \
  "sign-off baobab_tg|signoff run signoff/baobab_tg.toml --record" \
  "four-state check|$(MAKE) xcheck" \
  "reset skew|$(MAKE) reset-skew" \
  "scan shift, partition|$(MAKE) scan-shift BLOCK=edge_channel" \
  "scan shift, top|$(MAKE) scan-shift BLOCK=baobab_tg" \
  "flat timing|$(MAKE) flat-timing" \
  "RC correlation|$(MAKE) rc-correlation BLOCK=edge_channel" \
  "stage margins, partition|$(MAKE) stage-margins BLOCK=edge_channel" \
  "stage margins, top|$(MAKE) stage-margins BLOCK=baobab_tg" \
  "utilisation, partition|$(MAKE) utilisation BLOCK=edge_channel" \
  "utilisation and channels, top|$(MAKE) utilisation BLOCK=baobab_tg" \
  "port-buffer strip IR|$(MAKE) strip-ir" \
  "antennas, strict deck, partition|$(MAKE) antenna-strict BLOCK=edge_channel" \
  "antennas, strict deck, top|$(MAKE) antenna-strict BLOCK=baobab_tg" \
  "hand-off views|$(MAKE) handoff"

.PHONY: signoff
signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  echo "=== signoff step: $$name"; \
	  if $$command; then echo "=== $$name: pass"; else echo "=== $$name: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "make signoff: $$failed steps failed"; \
	test $$failed -eq 0
