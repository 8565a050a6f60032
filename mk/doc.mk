# Document check: docutils parse and citation rule of every document

DOCS ?= $(sort $(wildcard doc/*.rst doc/restructure/*.rst))

.PHONY: doc-check doc-check-test

doc-check:
	@echo "doc-check: parsing $(words $(DOCS)) documents"
	python3 scripts/check_docs.py $(DOCS)

# Plant a broken table and a citation by file name in copies, which must fail
DOC_FAULT := $(BUILD)/doc/fault

doc-check-test:
	@mkdir -p $(DOC_FAULT)
	@printf 'Title\n=====\n\n===  ===\nA    B\n===  ===\nlong text  here\n===  ===\n' > $(DOC_FAULT)/table.rst
	@printf 'Title\n=====\n\nSee doc/link.rst for the receiver.\n' > $(DOC_FAULT)/citation.rst
	@for f in table citation; do \
	  python3 scripts/check_docs.py $(DOC_FAULT)/$$f.rst > $(DOC_FAULT)/$$f.log; rc=$$?; \
	  if [ $$rc -eq 1 ]; then echo "doc-check-test: $$f caught"; \
	  else cat $(DOC_FAULT)/$$f.log; echo "doc-check-test: $$f not caught (exit $$rc)"; exit 1; fi; \
	done
	@python3 scripts/check_docs.py $(DOC_FAULT)/missing.rst > $(DOC_FAULT)/missing.log; rc=$$?; \
	  if [ $$rc -eq 2 ]; then echo "doc-check-test: missing document gives exit 2"; \
	  else echo "doc-check-test: missing document gave exit $$rc"; exit 1; fi
