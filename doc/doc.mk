# DOCUMENTS
doc_default_goal := $(.DEFAULT_GOAL)

DOC_SOURCE_DIR ?= doc
DOC_BUILD_DIR  ?= build/doc
DOCUTILS       ?= python3 -m docutils

doc_sources := $(wildcard $(DOC_SOURCE_DIR)/*.rst)
doc_pages   := $(patsubst $(DOC_SOURCE_DIR)/%.rst,$(DOC_BUILD_DIR)/%.html,$(doc_sources))

.PHONY: doc
doc: $(doc_pages)
	@test -n "$(doc_sources)" || { echo "doc: no reStructuredText in $(DOC_SOURCE_DIR)"; exit 1; }
	@echo "doc: $(words $(doc_pages)) pages in $(DOC_BUILD_DIR)"

# Docutils renders a broken table or reference as plain text and still
# exits 0, so a warning stops the build.
$(DOC_BUILD_DIR)/%.html: $(DOC_SOURCE_DIR)/%.rst
	@mkdir -p $(@D)
	$(DOCUTILS) --halt=warning --exit-status=warning $< $@.part
	@mv $@.part $@

# An include must not take the default goal of the Makefile.
.DEFAULT_GOAL := $(doc_default_goal)
