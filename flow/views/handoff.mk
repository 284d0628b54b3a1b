# Pin orders and the listing of the hand-off views, included by the Makefile
# after flow/signoff.mk

.PHONY: pin-order views-listing

# pin orders
# The final databases are read as they stand, not rebuilt, and a missing one
# fails the script.
PIN_ORDER_DBS = $(LANE)/6_final.odb $(TOP)/6_final.odb

pin-order:
	PIN_ORDER_DBS='$(PIN_ORDER_DBS)' PIN_ORDER_RST=doc/pin_order.rst $(OPENROAD) flow/views/pin_order.tcl

# listing of the hand-off views
# The first line names the commit, marked dirty when the checkout differs
# from it, untracked files included. Each other line gives a file's path
# under the views folder, its size in bytes and its SHA-256.
views-listing:
	files=$$(find $(HANDOFF_VIEWS) -type f ! -name 'LISTING.txt*'); \
	if [ -z "$$files" ]; then echo "views-listing: no views in $(HANDOFF_VIEWS)"; exit 1; fi
	commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	( echo "commit $$commit"; \
	  cd $(HANDOFF_VIEWS); \
	  find . -type f ! -name 'LISTING.txt*' -printf '%P\n' | LC_ALL=C sort | \
	  while read -r path; do \
	      size=$$(stat -c %s "$$path"); \
	      hash=$$(sha256sum < "$$path"); \
	      echo "$$path $$size $${hash%% *}"; \
	  done ) > $(HANDOFF_VIEWS)/LISTING.txt.tmp
	mv $(HANDOFF_VIEWS)/LISTING.txt.tmp $(HANDOFF_VIEWS)/LISTING.txt
