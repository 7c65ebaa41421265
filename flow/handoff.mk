# included by the root Makefile after top.mk, whose partition views and top stages it uses

# Each level's hand-off folder holds its GDS, abstract, final netlist, a timing view and
# parasitics of each corner, the constraints of each mode and a manifest. Every view comes
# from the final database, which the sign-off judges as its DEF and GDS.
PORT_HANDOFF = $(PORT_DIR)/handoff
TOP_HANDOFF = $(TOP_DIR)/handoff
HANDOFF_STAGE = final
HANDOFF_CORNERS = slow typical fast
handoff_corner_slow = SS
handoff_corner_typical = TT
handoff_corner_fast = FF

.PHONY: handoff handoff-port handoff-top

handoff: handoff-port handoff-top

# manifest head: the level, the commit and the database that the views came from
define handoff_head
	{ echo "# $(1) hand-off"; \
	  echo "# commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ', with uncommitted changes')"; \
	  echo "# database $(2).odb sha256 $$(sha256sum < $(2).odb | cut -c1-64)"; \
	  echo "# its DEF, as the sign-off reads it, $(2).def sha256 $$(sha256sum < $(2).def | cut -c1-64)"; \
	  echo "# file, stage, written by"; \
	} > $@.next
endef

# a manifest row: the file, the stage of the database it came from, and what wrote it
handoff_row = '$(1)' $(HANDOFF_STAGE) '$(2)'

# partition: the abstract, timing views and parasitics are copies of the files that
# the top was built on and its sign-off reads
PORT_VIEW_FILES = $(PORT_LEF) $(PORT_LIBS) $(foreach name,$(HANDOFF_CORNERS),$(PORT_VIEWS)/lle_port.$(name).spef)

handoff-port: $(PORT_HANDOFF)/MANIFEST

$(PORT_HANDOFF)/sdc.stamp: $(PORT_DIR)/final.odb flow/lle_port/handoff.tcl $(PORT_SETUP) FORCE
	$(call stamp,$(PORT_MODES))

$(PORT_HANDOFF)/lle_port.%.sdc: $(PORT_HANDOFF)/sdc.stamp | libs
	@mkdir -p $(PORT_HANDOFF)/logs
	@rm -f $@ $(PORT_HANDOFF)/MANIFEST
	RESULTS_DIR=$(PORT_DIR) HANDOFF_DIR=$(PORT_HANDOFF) SDC_FILE=constraints/lle_port.$*.sdc MODE=$* \
	  $(PNR_RUN) flow/lle_port/handoff.tcl 2>&1 | tee $(PORT_HANDOFF)/logs/sdc.$*.log
	@test -s $@ || { echo "$@ not written"; exit 1; }

$(PORT_HANDOFF)/MANIFEST: $(PORT_DIR)/final.odb $(PORT_DIR)/final.gds $(PORT_DIR)/final.v $(PORT_LIBS) $(PORT_LEF) \
  $(foreach mode,$(PORT_MODES),$(PORT_HANDOFF)/lle_port.$(mode).sdc) flow/read_handoff.tcl flow/handoff.mk | libs
	@rm -f $@
	@stage=$$(tail -n 1 $(PORT_VIEWS)/views.stamp); test "$$stage" = $(HANDOFF_STAGE) || \
	  { echo "hand-off: the partition's views come from its $$stage database, not $(HANDOFF_STAGE)"; exit 1; }
	cp $(PORT_DIR)/final.gds $(PORT_HANDOFF)/lle_port.gds
	cp $(PORT_DIR)/final.v $(PORT_HANDOFF)/lle_port.v
	cp $(PORT_VIEW_FILES) $(PORT_HANDOFF)/
	DESIGN=lle_port HANDOFF_DIR=$(PORT_HANDOFF) CORNER_NAMES="$(HANDOFF_CORNERS)" MODES="$(PORT_MODES)" \
	  $(PNR_RUN) flow/read_handoff.tcl 2>&1 | tee $(PORT_HANDOFF)/logs/read.log
	$(call handoff_head,lle_port,$(PORT_DIR)/final)
	{ printf '# %-22s %-6s %s\n' \
	    $(call handoff_row,lle_port.gds,the GDS merge of final.def) \
	    $(call handoff_row,lle_port.v,the ECO stage) \
	    $(call handoff_row,lle_port.lef,flow/lle_port/views.tcl at SS) \
	    $(foreach name,$(HANDOFF_CORNERS),$(foreach kind,lib spef, \
	      $(call handoff_row,lle_port.$(name).$(kind),flow/lle_port/views.tcl at $(handoff_corner_$(name))))) \
	    $(foreach mode,$(PORT_MODES),$(call handoff_row,lle_port.$(mode).sdc,flow/lle_port/handoff.tcl in $(mode))); \
	  cd $(PORT_HANDOFF) && sha256sum lle_port.gds lle_port.v lle_port.lef \
	    $(foreach name,$(HANDOFF_CORNERS),lle_port.$(name).lib lle_port.$(name).spef) \
	    $(foreach mode,$(PORT_MODES),lle_port.$(mode).sdc); \
	} >> $@.next
	mv $@.next $@
	cat $@

# top: timing views one corner a session, each with the partition's view of that corner
handoff-top: $(TOP_HANDOFF)/MANIFEST

$(TOP_HANDOFF)/views.stamp: $(TOP_DIR)/final.odb flow/lle_top/views.tcl $(TOP_VIEW_SDC) $(PORT_LIBS) $(TOP_SETUP) FORCE
	$(call stamp,$(HANDOFF_CORNERS))

$(TOP_HANDOFF)/lle_top.%.lib: $(TOP_HANDOFF)/views.stamp | libs
	@mkdir -p $(TOP_HANDOFF)/logs
	@rm -f $@ $(TOP_HANDOFF)/MANIFEST
	RESULTS_DIR=$(TOP_DIR) VIEWS_DIR=$(TOP_HANDOFF) PORT_VIEWS=$(PORT_VIEWS) SDC_FILE=$(TOP_VIEW_SDC) \
	  CORNER=$(handoff_corner_$*) $(PNR_RUN) flow/lle_top/views.tcl 2>&1 | tee $(TOP_HANDOFF)/logs/views.$*.log
	@test -s $@ || { echo "$@ not written"; exit 1; }

# the slow corner's session writes the abstract too
$(TOP_HANDOFF)/lle_top.lef: $(TOP_HANDOFF)/lle_top.slow.lib
	@test -s $@ || { echo "$@ missing: remove $< and run again"; exit 1; }

$(TOP_HANDOFF)/sdc.stamp: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef flow/lle_top/handoff.tcl $(TOP_SETUP) FORCE
	$(call stamp,$(TOP_MODES))

$(TOP_HANDOFF)/lle_top.%.sdc: $(TOP_HANDOFF)/sdc.stamp | libs
	@mkdir -p $(TOP_HANDOFF)/logs
	@rm -f $@ $(TOP_HANDOFF)/MANIFEST
	RESULTS_DIR=$(TOP_DIR) HANDOFF_DIR=$(TOP_HANDOFF) PORT_VIEWS=$(PORT_VIEWS) SDC_FILE=constraints/lle_top.$*.sdc \
	  MODE=$* $(PNR_RUN) flow/lle_top/handoff.tcl 2>&1 | tee $(TOP_HANDOFF)/logs/sdc.$*.log
	@test -s $@ || { echo "$@ not written"; exit 1; }

# the top read back on the register files' views and the partition's hand-off
TOP_HANDOFF_MACRO_LEFS = $(filter-out $(PORT_LEF),$(TOP_MACRO_LEFS)) $(PORT_HANDOFF)/lle_port.lef
TOP_HANDOFF_MACRO_LIBS = $(filter-out $(PORT_LIBS),$(TOP_MACRO_LIBS)) $(PORT_HANDOFF)/lle_port.slow.lib

# Every stage of the top must have read the partition's hand-off views. Each stage's
# stamp holds the hash of every partition view it read: these must equal the hand-off
# copies', and the final stage must name the abstract and the slow and fast views.
TOP_PORT_VIEW_LINE = $(subst .,\.,$(PORT_VIEWS))/lle_port\.
define check_port_views
	@test $$(grep -cE '  $(TOP_PORT_VIEW_LINE)(lef|slow\.lib|fast\.lib)$$' $(TOP_DIR)/final.stamp) -eq 3 || \
	  { echo "hand-off: $(TOP_DIR)/final.stamp does not name the partition's views in $(PORT_VIEWS)"; exit 1; }
	for stamp in $(TOP_DIR)/*.stamp $(TOP_HANDOFF)/views.stamp; do \
	  grep -E '  $(TOP_PORT_VIEW_LINE)' $$stamp | sed 's|  $(PORT_VIEWS)/|  $(PORT_HANDOFF)/|' || true; \
	done | sha256sum --check --strict --quiet
	@echo "hand-off: every stage of the top read the partition's hand-off views"
endef

$(TOP_HANDOFF)/MANIFEST: $(PORT_HANDOFF)/MANIFEST $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.v \
  $(foreach name,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/lle_top.$(name).lib) $(TOP_HANDOFF)/lle_top.lef \
  $(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/lle_top.$(mode).sdc) flow/read_handoff.tcl flow/handoff.mk | libs
	@rm -f $@
	$(check_port_views)
	cp $(TOP_DIR)/final.gds $(TOP_HANDOFF)/lle_top.gds
	cp $(TOP_DIR)/final.v $(TOP_HANDOFF)/lle_top.v
	DESIGN=lle_top HANDOFF_DIR=$(TOP_HANDOFF) CORNER_NAMES="$(HANDOFF_CORNERS)" MODES="$(TOP_MODES)" \
	  MACRO_LEFS="$(TOP_HANDOFF_MACRO_LEFS)" MACRO_LIBS="$(TOP_HANDOFF_MACRO_LIBS)" \
	  $(PNR_RUN) flow/read_handoff.tcl 2>&1 | tee $(TOP_HANDOFF)/logs/read.log
	$(call handoff_head,lle_top,$(TOP_DIR)/final)
	{ printf '# %-22s %-6s %s\n' \
	    $(call handoff_row,lle_top.gds,the GDS merge of final.def with lle_port.gds) \
	    $(call handoff_row,lle_top.v,the ECO stage) \
	    $(call handoff_row,lle_top.lef,flow/lle_top/views.tcl at SS) \
	    $(foreach name,$(HANDOFF_CORNERS),$(foreach kind,lib spef, \
	      $(call handoff_row,lle_top.$(name).$(kind),flow/lle_top/views.tcl at $(handoff_corner_$(name))))) \
	    $(foreach mode,$(TOP_MODES),$(call handoff_row,lle_top.$(mode).sdc,flow/lle_top/handoff.tcl in $(mode))); \
	  echo "# built on the partition's views in $(PORT_HANDOFF), as every stage's stamp shows"; \
	  cd $(TOP_HANDOFF) && sha256sum lle_top.gds lle_top.v lle_top.lef \
	    $(foreach name,$(HANDOFF_CORNERS),lle_top.$(name).lib lle_top.$(name).spef) \
	    $(foreach mode,$(TOP_MODES),lle_top.$(mode).sdc); \
	} >> $@.next
	mv $@.next $@
	cat $@
