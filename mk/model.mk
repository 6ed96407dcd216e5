# Murphi models of the ray-slot lifecycle (outside CI)

MODEL_BUILD := build/model
MODEL_RUN := bash model/murphi/run_model.sh

# messages between the top and the tiles
LIFECYCLE := model/murphi/slot_lifecycle.m

# kill, cancellation, epochs and ray ID reuse: two rays, no donation
LIFECYCLE_KILL := SLOTS=1 STACK=0 DONATE=false

# donation: one ray, reused after each result; epochs seen by the design only
LIFECYCLE_DONATION := SLOTS=1 RAYS=1 GENS=4 STACK=1 EXPORT_MIN=1 PIPE=2 \
  TRI_FIFO=1 CAND_CREDITS=1 NODE_FIFO=2 DRAIN=false

# the kill path cycle by cycle; the drain check is left out for time
KILL_STAGE := model/murphi/kill_stage.m
KILL_STAGE_SET := DRAIN=false

# Each of these runs removes one rule and must fail.
LIFECYCLE_NO_CANCEL := $(LIFECYCLE_DONATION) \
  "SUBST=msg_queue[t][i].cancelled := true;/msg_queue[t][i].cancelled := false;"
KILL_STAGE_NO_TEST := $(KILL_STAGE_SET) COMPARE=false TEST_AND_SET=false
KILL_STAGE_NO_ARRIVAL := $(KILL_STAGE_SET) ARRIVAL_COMPARE=false

.PHONY: model model-tools
model: model-tools
	$(MODEL_RUN) $(LIFECYCLE) lifecycle_kill $(MODEL_BUILD) pass $(LIFECYCLE_KILL)
	$(MODEL_RUN) $(LIFECYCLE) lifecycle_donation $(MODEL_BUILD) pass $(LIFECYCLE_DONATION)
	$(MODEL_RUN) $(KILL_STAGE) kill_stage $(MODEL_BUILD) pass $(KILL_STAGE_SET)
	$(MODEL_RUN) $(LIFECYCLE) lifecycle_no_cancel $(MODEL_BUILD) fail $(LIFECYCLE_NO_CANCEL)
	$(MODEL_RUN) $(KILL_STAGE) kill_stage_no_test $(MODEL_BUILD) fail $(KILL_STAGE_NO_TEST)
	$(MODEL_RUN) $(KILL_STAGE) kill_stage_no_arrival $(MODEL_BUILD) fail $(KILL_STAGE_NO_ARRIVAL)

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null
