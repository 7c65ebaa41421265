# included by the root Makefile after top.mk, whose partition views it uses

# Each level's hand-off folder holds its GDS, abstract, final netlist, a timing view and
# parasitics of each corner, the constraints of each mode and a manifest. Every view comes
# from the final database, which the sign-off judges as its DEF and GDS.
PORT_HANDOFF = $(PORT_DIR)/handoff
HANDOFF_STAGE = final
HANDOFF_CORNERS = slow typical fast
handoff_corner_slow = SS
handoff_corner_typical = TT
handoff_corner_fast = FF

.PHONY: handoff-port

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
  $(foreach mode,$(PORT_MODES),$(PORT_HANDOFF)/lle_port.$(mode).sdc) flow/handoff.mk | libs
	@rm -f $@
	@stage=$$(tail -n 1 $(PORT_VIEWS)/views.stamp); test "$$stage" = $(HANDOFF_STAGE) || \
	  { echo "hand-off: the partition's views come from its $$stage database, not $(HANDOFF_STAGE)"; exit 1; }
	cp $(PORT_DIR)/final.gds $(PORT_HANDOFF)/lle_port.gds
	cp $(PORT_DIR)/final.v $(PORT_HANDOFF)/lle_port.v
	cp $(PORT_VIEW_FILES) $(PORT_HANDOFF)/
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
