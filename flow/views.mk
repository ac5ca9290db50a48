# Hand-off views of the final database, built under TMN_VIEWS (make views) and each read back by
# the tool that takes it; included by the root Makefile after flow/flow.mk
TMN_VIEWS = $(abspath $(TMN_WORK))/views
TMN_VIEW_CORNERS = SS TT FF

# The Liberty model may differ from the block's own flat timing by at most TMN_MODEL_TOLERANCE_PS
# in an input's setup and hold and an output's clock-to-output, at every corner. The model
# carries one clock-to-output, the late one. Flat timing takes the early one with the low end of
# the Liberty pin capacitance ranges, and it may come up to TMN_MODEL_EARLY_TOLERANCE_PS sooner,
# which a chip must keep as hold margin on paths from the block's outputs.
TMN_MODEL_TOLERANCE_PS = 5
TMN_MODEL_EARLY_TOLERANCE_PS = 40

TMN_VIEW_KIT = $(TMN_VIEWS)/kit.sh
TMN_VIEW_STEP = . $(TMN_VIEW_KIT) && scripts/views/step.sh $(TMN_VIEWS)
TMN_VIEW_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
TMN_VIEW_STA = sta -threads $(NUM_CORES) -no_init -no_splash -exit
TMN_VIEW_CHECKS = $(TMN_VIEWS)/check

# Every view and every read-back, named here so that make keeps the files of its pattern rules
TMN_VIEW_FILES = $(addprefix $(TMN_VIEWS)/tmn_top.,gds lef v pg.v pins.csv func.sdc shift.sdc) \
  $(foreach corner,$(TMN_VIEW_CORNERS),$(TMN_VIEWS)/tmn_top.$(corner).spef $(TMN_VIEWS)/tmn_top_$(corner).lib)
TMN_VIEW_READBACKS = $(addprefix $(TMN_VIEW_CHECKS)/,lef.ok pg_netlist.ok sdc_func.ok sdc_shift.ok) \
  $(foreach corner,$(TMN_VIEW_CORNERS),$(TMN_VIEW_CHECKS)/flat_$(corner).tsv $(TMN_VIEW_CHECKS)/model_$(corner).rpt)

.PHONY: views test-views-model

views: $(TMN_VIEW_FILES) $(TMN_VIEW_READBACKS)
	@cat $(TMN_VIEWS)/logs/*.time
	@grep "^Largest" $(foreach corner,$(TMN_VIEW_CORNERS),$(TMN_VIEW_CHECKS)/model_$(corner).rpt)
	@echo "views: every view is in $(TMN_VIEWS) and was read back"

# Kit paths for the steps below, from the flow's own settings. The Liberty of each corner is the
# platform's for the flow's threshold-voltage flavours, with the memories' typical-only views.
TMN_VIEW_KIT_VARIABLES = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS RCX_RULES \
  WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES
$(TMN_VIEW_KIT): $(TMN_RESULTS)/6_final.odb flow/tmn/config.mk | kit
	mkdir -p $(TMN_VIEW_CHECKS)
	$(TMN_ORFS) $(addprefix print-,$(TMN_VIEW_KIT_VARIABLES)) | sed -n 's/^\([A-Z_]*\): *\(..*\)$$/export \1="\2"/p' > $@.tmp
	test "$$(grep -c '^export ' $@.tmp)" -eq $(words $(TMN_VIEW_KIT_VARIABLES))
	echo 'export TMN_LIBS_SS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"' >> $@.tmp
	echo 'export TMN_LIBS_TT="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"' >> $@.tmp
	echo 'export TMN_LIBS_FF="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"' >> $@.tmp
	mv $@.tmp $@

# GDS: the flow's own, with its top cell and outline read back by KLayout
$(TMN_VIEWS)/tmn_top.gds: $(TMN_RESULTS)/6_final.gds $(TMN_VIEWS)/tmn_top.lef scripts/views/check_gds.py
	cp $< $@.tmp
	$(TMN_VIEW_STEP) gds $(PYTHON_EXE) scripts/views/check_gds.py $@.tmp $(TMN_VIEWS)/tmn_top.lef
	mv $@.tmp $@

# Abstract, netlists and pin order, in one session on the final database
TMN_VIEW_ABSTRACT = $(addprefix $(TMN_VIEWS)/tmn_top.,lef v pg.v pins.csv)
$(TMN_VIEW_ABSTRACT) &: $(TMN_RESULTS)/6_final.odb scripts/views/abstract.tcl $(TMN_VIEW_KIT)
	$(TMN_VIEW_STEP) abstract env TMN_ODB=$< TMN_VIEWS=$(TMN_VIEWS) $(TMN_VIEW_OPENROAD) scripts/views/abstract.tcl \
	  || { rm -f $(TMN_VIEW_ABSTRACT); exit 1; }

$(TMN_VIEW_CHECKS)/lef.ok: $(TMN_VIEWS)/tmn_top.lef $(TMN_VIEWS)/tmn_top.pins.csv scripts/views/check_lef.tcl
	$(TMN_VIEW_STEP) lef_check env TMN_LEF=$< TMN_PINS=$(TMN_VIEWS)/tmn_top.pins.csv $(TMN_VIEW_OPENROAD) \
	  scripts/views/check_lef.tcl
	touch $@

$(TMN_VIEW_CHECKS)/pg_netlist.ok: $(TMN_VIEWS)/tmn_top.pg.v scripts/views/check_pg_netlist.tcl
	$(TMN_VIEW_STEP) pg_netlist_check env TMN_NETLIST=$< $(TMN_VIEW_OPENROAD) scripts/views/check_pg_netlist.tcl
	touch $@

# SPEF: ASAP7 has one set of extraction rules, so one extraction serves every corner. It runs in
# a session of its own, which never writes the database.
$(TMN_VIEWS)/tmn_top.SS.spef: $(TMN_RESULTS)/6_final.odb scripts/views/extract.tcl $(TMN_VIEW_KIT)
	$(TMN_VIEW_STEP) extract env TMN_ODB=$< TMN_SPEF=$@.tmp $(TMN_VIEW_OPENROAD) scripts/views/extract.tcl
	mv $@.tmp $@

$(TMN_VIEWS)/tmn_top.TT.spef $(TMN_VIEWS)/tmn_top.FF.spef: $(TMN_VIEWS)/tmn_top.SS.spef
	cp $< $@.tmp
	mv $@.tmp $@

# Liberty model, one session a corner, from the final database and that corner's SPEF
$(TMN_VIEWS)/tmn_top_%.lib: $(TMN_RESULTS)/6_final.odb $(TMN_VIEWS)/tmn_top.%.spef scripts/views/model.tcl \
  scripts/views/model.sdc $(TMN_VIEW_KIT)
	$(TMN_VIEW_STEP) model_$* env TMN_CORNER=$* TMN_LIBS="$$TMN_LIBS_$*" TMN_ODB=$< \
	  TMN_SPEF=$(TMN_VIEWS)/tmn_top.$*.spef TMN_LIB=$@.tmp $(TMN_VIEW_OPENROAD) scripts/views/model.tcl
	mv $@.tmp $@

# Flat timing of the netlist view with the SPEF view of each corner (OpenSTA), which reads both
# back, and the model held to it
$(TMN_VIEW_CHECKS)/flat_%.tsv: $(TMN_VIEWS)/tmn_top.v $(TMN_VIEWS)/tmn_top.%.spef scripts/views/flat.tcl \
  scripts/views/port_timing.tcl scripts/views/model.sdc
	$(TMN_VIEW_STEP) flat_$* env TMN_CORNER=$* TMN_LIBS="$$TMN_LIBS_$*" TMN_NETLIST=$< \
	  TMN_SPEF=$(TMN_VIEWS)/tmn_top.$*.spef TMN_FIGURES=$@.tmp $(TMN_VIEW_STA) scripts/views/flat.tcl
	mv $@.tmp $@

$(TMN_VIEW_CHECKS)/model_%.rpt: $(TMN_VIEWS)/tmn_top_%.lib $(TMN_VIEW_CHECKS)/flat_%.tsv scripts/views/model_check.tcl \
  scripts/views/port_timing.tcl flow/views.mk
	$(TMN_VIEW_STEP) model_check_$* env TMN_LIB=$< TMN_FIGURES=$(TMN_VIEW_CHECKS)/flat_$*.tsv \
	  TMN_TOLERANCE_PS=$(TMN_MODEL_TOLERANCE_PS) TMN_EARLY_TOLERANCE_PS=$(TMN_MODEL_EARLY_TOLERANCE_PS) \
	  TMN_REPORT=$@.tmp $(TMN_VIEW_STA) scripts/views/model_check.tcl
	mv $@.tmp $@

# SDC: each mode's constraints written as one plain file on the routed block at SS, with the port
# references that the sign-off helper picks resolved, then read back and held to the same slack
TMN_SDC_func = constraints/tmn_func.sdc constraints/tmn_func_paths.sdc
TMN_SDC_shift = constraints/tmn_shift.sdc
$(TMN_VIEWS)/tmn_top.%.sdc: $(TMN_VIEWS)/tmn_top.v $(TMN_VIEWS)/tmn_top.SS.spef scripts/views/sdc.tcl \
  $(TMN_SDC_func) $(TMN_SDC_shift)
	$(TMN_VIEW_STEP) sdc_$* env TMN_LIBS="$$TMN_LIBS_SS" TMN_NETLIST=$< TMN_SPEF=$(TMN_VIEWS)/tmn_top.SS.spef \
	  TMN_MODE=$* TMN_SDC="$(TMN_SDC_$*)" TMN_SDC_OUT=$@.tmp $(TMN_VIEW_STA) scripts/views/sdc.tcl
	mv $@.tmp.figures $@.figures
	mv $@.tmp $@

$(TMN_VIEW_CHECKS)/sdc_%.ok: $(TMN_VIEWS)/tmn_top.%.sdc
	$(TMN_VIEW_STEP) sdc_check_$* env TMN_LIBS="$$TMN_LIBS_SS" TMN_NETLIST=$(TMN_VIEWS)/tmn_top.v \
	  TMN_SPEF=$(TMN_VIEWS)/tmn_top.SS.spef TMN_SDC=$< TMN_SDC_FIGURES=$<.figures $(TMN_VIEW_STA) \
	  scripts/views/sdc.tcl
	touch $@

# The model check against a tampered model
test-views-model:
	tests/cases/views_model/run.sh
