# Pin orders, the hand-off constraints and the listing of the hand-off views,
# included by the Makefile after flow/signoff.mk

.PHONY: pin-order views-sdc views-listing

# pin orders
# The final databases are read as they stand, not rebuilt, and a missing one
# fails the script.
PIN_ORDER_DBS = $(LANE)/6_final.odb $(TOP)/6_final.odb
PIN_ORDER_RST = doc/$(if $(filter ksw_top,$(TOP_BLOCK)),pin_order,pin_order_$(TOP_BLOCK)).rst

.PHONY: pin-order-ksw_top8

pin-order:
	PIN_ORDER_DBS='$(PIN_ORDER_DBS)' PIN_ORDER_RST=$(PIN_ORDER_RST) $(OPENROAD) flow/views/pin_order.tcl

pin-order-ksw_top8:
	$(MAKE) pin-order TOP_BLOCK=ksw_top8

# hand-off constraints
# Our constraints source the sign-off command's procedures, which an
# integrator's tool lacks. Each level's final database with its SPEF is read
# with one mode's constraints at one corner, as sign-off reads them, and
# write_sdc gives a file that names the chosen reference pins
# (NAME.MODE.CORNER.sdc). A second session reads that file alone, and its
# worst setup and hold and its slack at every port must agree with ours
# within 0.1 ps. A missing file, a line that does not parse, a warning on
# reading the file, a command other than plain SDC or no port slack fails.
# On run 34's lane, ksw_lane.func.SS.sdc with the -max budget of cmd_valid
# edited from 600 to 590 ps failed on that port (setup 218.6 ps against our
# 208.6).
SDC_LEVELS := ksw_lane $(TOP_BLOCK)
SDC_MODES := func shift
SDC_CORNERS := SS TT FF
SDC_THREADS := 4
sdc_files = $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(2)/$(1).$(mode).$(corner).sdc))

views-sdc:
	failed=0; \
	for level in $(SDC_LEVELS); do \
	    case $$level in \
	        ksw_lane) database=$(LANE_VIEW_DB) spef=$(LANE_VIEW_SPEF) views=$(LANE_VIEWS) constraints=ksw_lane;; \
	        *) database=$(TOP_VIEW_DB) spef=$(TOP_VIEW_SPEF) views=$(TOP_VIEWS) constraints=ksw_top;; \
	    esac; \
	    mkdir -p $$views/logs; \
	    rm -f $$views/$$level.*.*.sdc $$views/logs/resolved_sdc.txt; \
	    for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
	        sdc=$$views/$$level.$$mode.$$corner.sdc; \
	        for role in write check; do \
	            log=$$views/logs/sdc_$${mode}_$${corner}_$$role.log; \
	            BLOCK=$$level CONSTRAINT_DESIGN=$$constraints KIT=$(KIT) VIEW_DB=$$database VIEW_SPEF=$$spef BLOCK_VIEWS=$(LANE_VIEWS) \
	                MODE=$$mode CORNER=$$corner SDC_ROLE=$$role RESOLVED_SDC=$$sdc \
	                SLACKS=$$views/logs/$$level.$$mode.$$corner.slacks \
	                openroad -no_init -exit -threads $(SDC_THREADS) -log $$log flow/views/resolved_sdc.tcl > /dev/null \
	                || { failed=1; echo "$$level $$mode $$corner $$role: failed, see $$log"; }; \
	            grep -h '^reference \|^RESOLVED SDC ' $$log | tee -a $$views/logs/resolved_sdc.txt || true; \
	            [ -f $$sdc ] || break; \
	        done; \
	    done; done; \
	done; \
	exit $$failed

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
