# ====================================================================
# tables.mk
# Document tables written from the built layouts
# ====================================================================

# The tables read the base's routed DEF and the late change's DEF from
# the build folder, and their first line names the file they came from.
DOC_TABLES        ?= doc/generated
DOC_TABLES_BASE    = $(DESIGN_NAME)/$(FINAL_STAGE).def
DOC_TABLES_ECO     = $(ECO_NAME)/revision.def
DOC_TABLES_WORK    = $(BUILD)/doc_tables
DOC_TABLES_STALE   = $(BUILD)/doc_tables_stale

doc_tables = $(PYTHON) scripts/doc_tables.py --build $(BUILD) --base $(DOC_TABLES_BASE) \
  --revision $(DOC_TABLES_ECO) $(LEF_ARGS) --out $(1)

.PHONY: doc-tables doc-tables-check doc-tables-check-bad

doc-tables:
	$(call doc_tables,doc/generated)

# Nothing is built here, so a missing DEF fails the check rather than
# starting the flow. The port load table shares the folder but comes
# from the views, and port-loads-check holds it.
doc-tables-check:
	rm -rf $(DOC_TABLES_WORK)
	$(call doc_tables,$(DOC_TABLES_WORK)) > /dev/null
	diff -r -u -x $(notdir $(PORT_LOADS_DOC)) $(DOC_TABLES) $(DOC_TABLES_WORK) || \
	  { echo "doc-tables-check: $(DOC_TABLES) differs from the layout, run make doc-tables"; exit 1; }
	@echo "doc-tables-check: document tables match the layout"

# The committed tables with the outline of the first RTL freeze in
# place of the built one must fail, on that outline.
doc-tables-check-bad:
	rm -rf $(DOC_TABLES_STALE)
	mkdir -p $(DOC_TABLES_STALE) $(LOGS)
	cp doc/generated/*.rst $(DOC_TABLES_STALE)
	cp tests/cases/doc_tables_stale/*.rst $(DOC_TABLES_STALE)
	! $(MAKE) doc-tables-check DOC_TABLES=$(DOC_TABLES_STALE) > $(LOGS)/doc_tables_bad.log 2>&1
	grep -q "differs from the layout" $(LOGS)/doc_tables_bad.log
	grep -q '^-Die bounding box .*3,307.68 x 1,852.20' $(LOGS)/doc_tables_bad.log
	@echo "doc-tables-check-bad: failed as expected"
