# frame_done ECO: patched copy, synthesis and bench

FRAME_DONE_BUILD ?= build/eco/frame_done
FRAME_DONE_SRC = $(FRAME_DONE_BUILD)/src
FRAME_DONE_JOBS ?= 2

# Patches applied to the copy, in this order
FRAME_DONE_PATCHES = interface.patch rtl.patch unit.patch model.patch bench.patch

.PHONY: frame-done-src frame-done-synth frame-done-bench frame-done-mutants

# Copy the checkout, apply the patches and regenerate the bench cases, when the files' hash changes
frame-done-src:
	bash eco/frame_done/copy_checkout.sh $(FRAME_DONE_SRC) $(FRAME_DONE_PATCHES)

# Synthesize the copy's RTL with the project's flow settings, into a flow folder beside the copy
frame-done-synth: frame-done-src
	TMPDIR=/tmp $(MAKE) --no-print-directory synth RTL_DIR=$(FRAME_DONE_SRC)/rtl BUILD=$(FRAME_DONE_BUILD)/flow \
		NUM_CORES=$(NUM_CORES)

# Bench and mutants on the copy
# signoff reads every path of the configuration and design.json from its working folder, and the bench
# opens its cases from there too, so the run starts in the copy's root. No locked files lie beside the
# copy, so the lock group reads N/A there. The checkout's own sign-off run compares the lock, and the
# copy must hold the same limits file.
frame-done-bench: frame-done-src
	cmp signoff/whitchurch_hdr.limits.toml $(FRAME_DONE_SRC)/signoff/whitchurch_hdr.limits.toml
	cd $(FRAME_DONE_SRC) && signoff run signoff/whitchurch_hdr_frame_done.toml --only lock,design,bench,mutants \
		-j $(FRAME_DONE_JOBS) --out $(abspath $(FRAME_DONE_BUILD))/signoff/bench

# Mutants of the changed RTL lines against the bench's FRAME_DONE runs
# The FRAME_DONE checks sit in these released runs, since the bench already has the twelve runs that
# sign-off allows.
define FRAME_DONE_MUTANT_RUNS
+test=registers +case=registers
+test=lite_reset +case=lite_reset
+test=compute_reset +case=compute_reset
+test=errors +case=errors
+test=two_frames +case=two_frames
+test=disabled +case=disabled
endef
export FRAME_DONE_MUTANT_RUNS

frame-done-mutants: frame-done-src
	bash eco/frame_done/mutants.sh $(FRAME_DONE_BUILD)
