# hand-off views written by laypnr from one routed database; included after flow/views.mk, whose variables
# these rules use, and after tools/flow.mk, which names laypnr
$(if $(VIEWS_OUT),,$(error tools/views.mk needs flow/views.mk included ahead of it))

VIEWS_LAYPNR = $(LAYPNR) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# abstract, netlist, both modes' constraints and every corner's parasitics, in one session
$(VIEWS_WORK)/write.log: $(VIEWS_SOURCE).odb flow/views/write.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call views_run,write,$(VIEWS_LAYPNR) flow/views/write.tcl)

$(VIEWS_WRITTEN): $(VIEWS_WORK)/write.log
	@test -s $@

# each corner's timing model in a session of its own, one after the other
$(VIEWS_TOP)_SS.lib: | $(VIEWS_WORK)/write.log
$(VIEWS_TOP)_TT.lib: | $(VIEWS_TOP)_SS.lib
$(VIEWS_TOP)_FF.lib: | $(VIEWS_TOP)_TT.lib

$(VIEWS_TOP)_%.lib: $(VIEWS_SOURCE).odb $(VIEWS_TOP)_%.spef $(VIEWS_WORK)/model_func.sdc flow/views/model.tcl \
  $(FLOW_SCRIPTS)
	$(call views_run,model_$*,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/model_func.sdc \
	  $(VIEWS_LAYPNR) flow/views/model.tcl)
	@test -s $@

# the block's own port timing on the routed database, corner by corner after the models
$(VIEWS_WORK)/block_SS.log: | $(VIEWS_TOP)_FF.lib
$(VIEWS_WORK)/block_TT.log: | $(VIEWS_WORK)/block_SS.log
$(VIEWS_WORK)/block_FF.log: | $(VIEWS_WORK)/block_TT.log

$(VIEWS_WORK)/block_%.log: $(VIEWS_SOURCE).odb $(VIEWS_TOP)_%.spef flow/views/block.tcl flow/views/ports.tcl \
  $(FLOW_SCRIPTS)
	$(call views_run,block_$*,VIEWS_CORNER=$* $(VIEWS_LAYPNR) flow/views/block.tcl)
