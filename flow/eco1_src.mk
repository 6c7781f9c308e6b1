# ------------------------------------------------------------------
# eco1_src.mk   Patched sources and cases of ECO 1
# ------------------------------------------------------------------

ECO1_PATCH_DIR  := eco/eco1
ECO1_SRC        := build/eco1/src
ECO1_CASES_WORK := build/eco1/cases
ECO1_SOURCES    := rtl tb model tests

# Patches apply in this order. A patch in the folder that is not listed
# stops the build, so none is left out unseen.
ECO1_PATCHES    := rtl model tests tb

.PHONY: eco1-src eco1-check-cases eco1-cases eco1-bench eco1-bench-tile eco1-mutants

# ------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------

# The copy is rebuilt whenever the digest of the copied files, the
# patches or this file changes. A hunk that needs an offset or fuzz
# stops the build like one that fails, because it may have landed on
# the wrong lines of a changed release file.
eco1-src:
	@set -e; \
	for path in $(ECO1_PATCH_DIR)/*.patch; do \
	    case " $(ECO1_PATCHES) " in \
	        *" $$(basename $$path .patch) "*) ;; \
	        *) echo "FAIL $$path is not in ECO1_PATCHES"; exit 1 ;; \
	    esac; \
	done; \
	for name in $(ECO1_PATCHES); do \
	    [ -s $(ECO1_PATCH_DIR)/$$name.patch ] || { echo "FAIL $(ECO1_PATCH_DIR)/$$name.patch is missing"; exit 1; }; \
	done; \
	for folder in $(ECO1_SOURCES); do \
	    [ -d $$folder ] || { echo "FAIL $$folder is missing"; exit 1; }; \
	done; \
	digest=$$( { find $(ECO1_SOURCES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort; \
	             echo flow/eco1_src.mk; \
	             for name in $(ECO1_PATCHES); do echo $(ECO1_PATCH_DIR)/$$name.patch; done; } \
	           | while read -r file; do sha256sum "$$file"; done | sha256sum | cut -d ' ' -f 1); \
	if [ "$$(cat $(ECO1_SRC)/.digest 2>/dev/null)" = "$$digest" ]; then \
	    echo "$(ECO1_SRC) is up to date"; \
	    exit 0; \
	fi; \
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new; \
	mkdir -p $(ECO1_SRC).new; \
	tar -c --exclude=__pycache__ $(ECO1_SOURCES) | tar -x -C $(ECO1_SRC).new; \
	for name in $(ECO1_PATCHES); do \
	    output=$$(patch -d $(ECO1_SRC).new -p1 -F0 --batch --forward --no-backup-if-mismatch -r - \
	              < $(ECO1_PATCH_DIR)/$$name.patch 2>&1) && status=0 || status=$$?; \
	    echo "$$output" | sed "s/^/$$name.patch: /"; \
	    if [ $$status -ne 0 ] || echo "$$output" | grep -q -v '^patching file '; then \
	        echo "FAIL $$name.patch does not apply cleanly to the release sources"; \
	        exit 1; \
	    fi; \
	done; \
	echo "$$digest" > $(ECO1_SRC).new/.digest; \
	mv $(ECO1_SRC).new $(ECO1_SRC); \
	echo "$(ECO1_SRC) built with $(ECO1_PATCHES:%=%.patch)"

# ------------------------------------------------------------------
# Cases of the patched model
# ------------------------------------------------------------------

# The patched generator must give exactly the cases that tests.patch
# holds.
eco1-check-cases: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --check

# Regenerates tests.patch: the release sources with the RTL and model
# patches, the patched generator run on them, and the difference from
# the release cases.
eco1-cases:
	@set -e; \
	rm -rf $(ECO1_CASES_WORK); \
	mkdir -p $(ECO1_CASES_WORK); \
	tar -c --exclude=__pycache__ rtl model tests | tar -x -C $(ECO1_CASES_WORK); \
	for name in rtl model; do \
	    patch -d $(ECO1_CASES_WORK) -p1 -F0 --batch --forward --no-backup-if-mismatch -r - \
	        < $(ECO1_PATCH_DIR)/$$name.patch; \
	done; \
	(cd $(ECO1_CASES_WORK) && $(PYTHON) model/gen_cases.py); \
	rule='# ------------------------------------------------------------------'; \
	{ printf '%s\n%s\n%s\n' "$$rule" "# tests.patch   ECO 1 cases, written by make eco1-cases" "$$rule"; \
	  for file in $$( { ls tests/cases; ls $(ECO1_CASES_WORK)/tests/cases; } | LC_ALL=C sort -u); do \
	      diff -uN --label a/tests/cases/$$file --label b/tests/cases/$$file \
	          tests/cases/$$file $(ECO1_CASES_WORK)/tests/cases/$$file || [ $$? -eq 1 ]; \
	  done; } > $(ECO1_PATCH_DIR)/tests.patch.new; \
	mv $(ECO1_PATCH_DIR)/tests.patch.new $(ECO1_PATCH_DIR)/tests.patch; \
	echo "$(ECO1_PATCH_DIR)/tests.patch written"

# ------------------------------------------------------------------
# Testbench and mutants on the patched RTL
# ------------------------------------------------------------------

eco1-bench: eco1-src
	$(SIGNOFF) run signoff/fafnir_cpr_eco1.toml --only lock,design,bench --out $(OUT)/eco1_bench_top

eco1-bench-tile: eco1-src
	$(SIGNOFF) run signoff/fafnir_tile_eco1.toml --only lock,design,bench --out $(OUT)/eco1_bench_tile

eco1-mutants: eco1-src
	$(SIGNOFF) run signoff/fafnir_cpr_eco1.toml --only mutants --out $(OUT)/eco1_mutants_top
	$(SIGNOFF) run signoff/fafnir_tile_eco1.toml --only mutants --out $(OUT)/eco1_mutants_tile
