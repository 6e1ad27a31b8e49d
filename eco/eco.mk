MERGE_DIR := build/qmv-merge
REVISION_NAMES = merge fix
REVISION_SOURCES = $(shell find rtl sim tb model constraints tests/cases -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort) \
                   design.json doc/interface.rst Makefile
MERGE_BASE_NETLIST ?= build/qmv/1_synth.v

# Patches of each revision, in the order that they are applied. The third
# revision is the second one with the counter change on top.
REVISION_PATCHES.merge = $(sort $(wildcard eco/merge_*.patch))
REVISION_PATCHES.fix = $(REVISION_PATCHES.merge) $(sort $(wildcard eco/fix_*.patch))

# The files that a revision's RTL patch is made against: the checkout for the
# second revision, the second revision's patched copy for the third.
REVISION_BELOW.merge = .
REVISION_BELOW.fix = $(MERGE_DIR)/src
REVISION_BELOW_TARGET.fix = merge-src

.PHONY: $(foreach step,src synth bench edit patch,$(addsuffix -$(step),$(REVISION_NAMES))) merge-delay

# PATCHED COPY
# The copy is remade from scratch whenever a source or a patch changes. A hunk
# must apply exactly (no fuzz, never reversed), because a shifted context in
# the engine can otherwise land a hunk on the wrong statement. A failed hunk
# stops the build and is printed with its rejects.
$(foreach name,$(REVISION_NAMES),build/qmv-$(name)/src.inputs): build/qmv-%/src.inputs: FORCE
	$(call stamp,$@,$(REVISION_SOURCES) $(REVISION_PATCHES.$*) eco/eco.mk,)

$(foreach name,$(REVISION_NAMES),build/qmv-$(name)/design.json): build/qmv-%/design.json: build/qmv-%/src.inputs
	rm -rf $(@D)/src $@
	mkdir -p $(@D)/src
	@cp --parents $(REVISION_SOURCES) $(@D)/src/
	@echo "$* src: $(words $(REVISION_SOURCES)) files copied"
	@for patch in $(REVISION_PATCHES.$*); do \
	  echo "patch: $$patch"; \
	  if ! patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(@D)/src < $$patch > $(@D)/patch.log 2>&1; then \
	    cat $(@D)/patch.log; \
	    find $(@D)/src -name '*.rej' -exec sh -c 'echo "==== rejected from $$1"; cat "$$1"' sh {} \; ; \
	    echo "PATCH FAILED: $$patch does not apply to the copy of qmv-$* (see make $*-edit)"; \
	    exit 1; \
	  fi; \
	  sed 's/^/  /' $(@D)/patch.log; \
	done
	$(PYTHON) -c "$$REVISION_DESIGN" $(@D)/src > $@.tmp
	mv $@.tmp $@

$(addsuffix -src,$(REVISION_NAMES)): %-src: build/qmv-%/design.json

# PATCH UPKEEP
# An RTL patch is edited as a patched copy of the files that it changes.
# NAME-edit writes that copy from the files below the patch and the patch, and
# NAME-patch writes the patch back from the copy. To rebase after a change
# below, run NAME-edit, fix the hunks that it leaves in *.rej by editing the
# copy, then run NAME-patch and NAME-src. NAME-edit overwrites an earlier
# copy. A file new to the patch is named in RTL_PATCH_FILES.
RTL_PATCH_FILES ?= $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' eco/$*_rtl.patch)

$(addsuffix -edit,$(REVISION_NAMES)): %-edit:
	@test -z "$(REVISION_BELOW_TARGET.$*)" || $(MAKE) --no-print-directory $(REVISION_BELOW_TARGET.$*)
	rm -rf build/qmv-$*/edit
	mkdir -p build/qmv-$*/edit
	@for file in $(RTL_PATCH_FILES); do \
	  if [ -f $(REVISION_BELOW.$*)/$$file ]; then \
	    mkdir -p $$(dirname build/qmv-$*/edit/$$file); cp $(REVISION_BELOW.$*)/$$file build/qmv-$*/edit/$$file; \
	  fi; \
	done
	@patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d build/qmv-$*/edit < eco/$*_rtl.patch \
	  || { echo "$* edit: fix the rejected hunks by hand in build/qmv-$*/edit, then run make $*-patch"; \
	       find build/qmv-$*/edit -name '*.rej'; exit 1; }
	@echo "$* edit: build/qmv-$*/edit holds $(RTL_PATCH_FILES)"

$(addsuffix -patch,$(REVISION_NAMES)): %-patch:
	@test -d build/qmv-$*/edit || { echo "$* patch: build/qmv-$*/edit is missing, run make $*-edit first"; exit 1; }
	@if [ -n "$$(find build/qmv-$*/edit -name '*.rej' -o -name '*.orig')" ]; then \
	  echo "$* patch: remove the *.rej and *.orig files in build/qmv-$*/edit once their hunks are resolved"; exit 1; \
	fi
	@test -z "$(REVISION_BELOW_TARGET.$*)" || $(MAKE) --no-print-directory $(REVISION_BELOW_TARGET.$*)
	@for file in $(RTL_PATCH_FILES); do \
	  diff -uN --label a/$$file --label b/$$file $(REVISION_BELOW.$*)/$$file build/qmv-$*/edit/$$file; \
	  test $$? -le 1 || exit 1; \
	done > eco/$*_rtl.patch.tmp
	mv eco/$*_rtl.patch.tmp eco/$*_rtl.patch
	@grep -c '^@@' eco/$*_rtl.patch | sed 's|^|$* patch: hunks in eco/$*_rtl.patch: |'

# Paths in the generated design.json are relative to the repository root, and
# every path must exist in the copy.
define REVISION_DESIGN
import json, os, sys

source = sys.argv[1]
with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)

def moved(value):
    if value is None:
        return None
    if isinstance(value, list):
        return [moved(item) for item in value]
    path = os.path.join(source, value)
    if not os.path.exists(path):
        sys.exit(f"revision design: {path} is missing")
    return path

for key in ("files", "inc", "spec", "model", "verilog"):
    if key in design:
        design[key] = moved(design[key])
for key in ("files", "inc", "data"):
    if key in design["bench"]:
        design["bench"][key] = moved(design["bench"][key])
for key in ("config", "sdc"):
    if key in design["flow"]:
        design["flow"][key] = moved(design["flow"][key])
design["lineage"]["documents"] = moved(design["lineage"]["documents"])

print(json.dumps(design, indent=2))
endef
export REVISION_DESIGN

# SYNTHESIS
# The base synthesis rule, run again on the patched files.
$(addsuffix -synth,$(REVISION_NAMES)): %-synth: build/qmv-%/design.json
	$(MAKE) --no-print-directory BUILD_DIR=build/qmv-$* \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("build/qmv-$*/design.json"))["files"]))')" \
	  build/qmv-$*/1_synth.v

# BENCH
# The bench of the copy, built and run inside it.
$(addsuffix -bench,$(REVISION_NAMES)): %-bench: build/qmv-%/design.json
	@mkdir -p build/qmv-$*/bench
	$(MAKE) --no-print-directory -C build/qmv-$*/src -f tb/bench.mk bench OUT=$(CURDIR)/build/qmv-$*/bench

# COMMIT LOOP DELAY
# The loop of each synthesized netlist at SS, without wires, and the change
# that the merge makes to it. The base netlist is read as it stands and never
# rebuilt from here.
$(MERGE_DIR)/merge_delay.inputs: FORCE
	@test -f $(MERGE_BASE_NETLIST) || { echo "merge delay: $(MERGE_BASE_NETLIST) is missing"; exit 1; }
	$(call stamp,$@,$(MERGE_BASE_NETLIST) $(MERGE_DIR)/1_synth.v flow/merge_delay.tcl,COMMIT=$(COMMIT_REGISTERS) $(shell $(OPENROAD) -version))

$(MERGE_DIR)/merge_delay.txt: $(MERGE_DIR)/merge_delay.inputs
	@for revision in base merge; do \
	  netlist=$(MERGE_BASE_NETLIST); \
	  if [ $$revision = merge ]; then netlist=$(MERGE_DIR)/1_synth.v; fi; \
	  echo "merge delay: $$revision, $$netlist"; \
	  REVISION=$$revision DESIGN_FILE=$$netlist LOOP_REPORT=$(MERGE_DIR)/merge_delay_$$revision.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/merge_delay.tcl > $(MERGE_DIR)/merge_delay_$$revision.log 2>&1 \
	    || { tail -20 $(MERGE_DIR)/merge_delay_$$revision.log; exit 1; }; \
	done
	$(PYTHON) -c "$$MERGE_DELAY" $(MERGE_DIR)/merge_delay_base.txt $(MERGE_DIR)/merge_delay_merge.txt > $@.tmp
	mv $@.tmp $@
	@head -12 $@

merge-delay: merge-synth
	$(MAKE) --no-print-directory $(MERGE_DIR)/merge_delay.txt

# Lines "delay NAME PS" of the two runs, side by side, then both full reports.
# A path of one revision alone reads "-" in the other.
define MERGE_DELAY
import sys

runs = []
for path in sys.argv[1:]:
    with open(path) as handle:
        text = handle.read()
    delays = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "delay":
            delays[fields[1]] = None if fields[2] == "-" else float(fields[2])
    runs.append((delays, text))

base, merge = runs[0][0], runs[1][0]
if not base or list(base) != list(merge):
    sys.exit("merge delay: the two runs do not report the same paths")

def shown(value):
    return "-" if value is None else f"{value:.1f}"

print(f"{'path':<28} {'base ps':>9} {'merge ps':>9} {'change ps':>10}")
for name in base:
    change = "-" if None in (base[name], merge[name]) else f"{merge[name] - base[name]:+.1f}"
    print(f"{name:<28} {shown(base[name]):>9} {shown(merge[name]):>9} {change:>10}")
for delays, text in runs:
    print()
    print(text.rstrip())
endef
export MERGE_DELAY
