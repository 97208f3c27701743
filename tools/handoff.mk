# Timing models of the hand-off, written by laypnr from sign-off's
# parasitics of each corner, one session a corner so that no corner's
# delays reach another's view. The functional SDC loses its input drivers,
# since a model writer counts the clock port's driver into every arc.

# laypnr times the inputs of a gate that carry one signal as switching
# together, which made the early delay of one AO32x1 on the shortest path
# of hd0_ready 4.8 ps shorter than sign-off's timer finds it. The models
# take the inputs one by one, as sign-off does.
MODEL_SETTINGS := set_joint_inputs 0

.PHONY: handoff-models

handoff-models:
	@mkdir -p $(HANDOFF_WORK)
	@sed '/set_driving_cell/d' flow/pb_top/pb_top_func.sdc > $(HANDOFF_WORK)/model.sdc
	@for pair in $(HANDOFF_CORNERS); do echo "$${pair%:*} $${pair#*:}"; done \
	| xargs -P $(HANDOFF_SESSIONS) -L 1 bash -c 'corner=$$0 view=$$1; \
	  case $$view in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  MODEL_LEFS="$(KIT_LEFS)" MODEL_LIBS="$$libs" MODEL_SETTINGS="$(MODEL_SETTINGS)" MODEL_DEF=build/pb_top/results/6_final.def \
	  MODEL_SPEF=build/signoff/pb_top/parasitics/$$corner.spef MODEL_SDC=$(HANDOFF_WORK)/model.sdc \
	  MODEL_OUT=$(HANDOFF_WORK)/pb_top_$$view.lib \
	  $(LAYOUT_TOOL) -no_init -no_splash -exit -threads 4 scripts/handoff/write_model.tcl \
	    > $(HANDOFF_WORK)/model_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	  { echo "$(LIB_NOTE)"; cat $(HANDOFF_WORK)/pb_top_$$view.lib; } > $(HANDOFF)/lib/pb_top_$$view.lib'
