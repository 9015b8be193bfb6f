# RELEASES KEPT
# Releases 1.0, 1.1 and 1.2 are rebuilt from release 1.2's commit, which holds their sources,
# patches and sign-off configurations. Its chain checks release 1.0's final DEF before ECO 1
# and release 1.1's before ECO 2; this target then checks release 1.2's. Release 2.0 is
# rebuilt from its own commit. Each stops at the first DEF that differs from the released
# one. Their sign-off records (R13 to R16 in runs/) stand as they ran.
RELEASE_1_2_COMMIT := a9062c6
RELEASE_1_2_DEF_MD5 := dd56bb509b1d679864d475110da0555f
RELEASE_DIR := $(abspath build/releases/1.2)
# The old tree's make runs on its own: no variable of this make reaches it
# The old tree names its targets by physical path, with build/ links resolved
RELEASE_MAKE = cd $(RELEASE_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u VTT_BUILD make --no-print-directory

# Release 2.0's layout, the start of release 3.0's frozen footprint
RELEASE_2_0_COMMIT := 2fb612b
RELEASE_2_0_DEF_MD5 := d3d93ce80b9384c7dd38c794e4b2eb3b
RELEASE_2_0_DIR := $(abspath build/releases/2.0)
RELEASE_2_0_DEF := $(RELEASE_2_0_DIR)/build/vtt/final/vtt.def
RELEASE_2_0_MAKE = cd $(RELEASE_2_0_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u VTT_BUILD make --no-print-directory

.PHONY: releases
releases: $(RELEASE_DIR)/release-1.2.txt $(RELEASE_2_0_DIR)/release-2.0.txt

$(RELEASE_DIR)/Makefile:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_DIR)

$(RELEASE_DIR)/release-1.2.txt: $(RELEASE_DIR)/Makefile
	rm -f $@
	$(RELEASE_MAKE) $$(pwd -P)/build/eco2/base.txt > $(RELEASE_DIR)/make-base.log 2>&1 \
	  || { tail -5 $(RELEASE_DIR)/make-base.log; echo "FAIL releases 1.0 and 1.1 did not rebuild to their DEFs"; exit 1; }
	$(RELEASE_MAKE) $$(pwd -P)/build/eco2/final/vtt.def > $(RELEASE_DIR)/make-eco2.log 2>&1 \
	  || { tail -5 $(RELEASE_DIR)/make-eco2.log; echo "FAIL release 1.2 did not rebuild"; exit 1; }
	echo "$(RELEASE_1_2_DEF_MD5)  $(RELEASE_DIR)/build/eco2/final/vtt.def" | md5sum --check --quiet - \
	  || { echo "FAIL the rebuilt release 1.2 DEF differs from the released one"; exit 1; }
	{ cat $(RELEASE_DIR)/build/eco1/base.txt $(RELEASE_DIR)/build/eco2/base.txt; \
	  echo "PASS release 1.2 DEF $(RELEASE_1_2_DEF_MD5)"; } > $@
	cat $@


$(RELEASE_2_0_DIR)/Makefile:
	rm -rf $(RELEASE_2_0_DIR)
	mkdir -p $(RELEASE_2_0_DIR)
	git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0_DIR)

$(RELEASE_2_0_DIR)/release-2.0.txt: $(RELEASE_2_0_DIR)/Makefile
	rm -f $@
	$(RELEASE_2_0_MAKE) $$(pwd -P)/build/vtt/final/vtt.def > $(RELEASE_2_0_DIR)/make-final.log 2>&1 \
	  || { tail -5 $(RELEASE_2_0_DIR)/make-final.log; echo "FAIL release 2.0 did not rebuild"; exit 1; }
	echo "$(RELEASE_2_0_DEF_MD5)  $(RELEASE_2_0_DEF)" | md5sum --check --quiet - \
	  || { echo "FAIL the rebuilt release 2.0 DEF differs from the released one"; exit 1; }
	echo "PASS release 2.0 DEF $(RELEASE_2_0_DEF_MD5)" > $@
	cat $@
