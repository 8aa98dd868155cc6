# DOCUMENT CHECKS
DOC_DIR := $(BUILD)/doc
DOC_FILES := $(wildcard doc/*.rst runs/*.rst)

doc-check:
	python3 scripts/check_rst.py $(DOC_FILES)

# Two broken copies of the interface notes, one with the title underline three characters short and
# one without the blank line above a title, and the check must reject each with its own message.
DOC_BAD_TITLE := Where requests meet

doc-check-bad:
	mkdir -p $(DOC_DIR)
	sed '2s/===$$//' doc/interface.rst > $(DOC_DIR)/short_underline.rst
	awk '{ if (held) { if ($$0 != "$(DOC_BAD_TITLE)") print ""; held = 0 } if ($$0 == "") { held = 1; next } print }' \
	  doc/interface.rst > $(DOC_DIR)/joined_title.rst
	python3 scripts/check_rst.py $(DOC_DIR)/short_underline.rst $(DOC_DIR)/joined_title.rst > $(DOC_DIR)/bad.txt; \
	status=$$?; \
	cat $(DOC_DIR)/bad.txt; \
	[ $$status -eq 1 ] \
	  && grep -q '^$(DOC_DIR)/short_underline.rst:2: WARNING: Title underline too short' $(DOC_DIR)/bad.txt \
	  && grep -q '^$(DOC_DIR)/joined_title.rst:[0-9]*: section underline inside a paragraph, under: $(DOC_BAD_TITLE)$$' $(DOC_DIR)/bad.txt \
	  && [ $$(wc -l < $(DOC_DIR)/bad.txt) -eq 3 ]

.PHONY: doc-check doc-check-bad
