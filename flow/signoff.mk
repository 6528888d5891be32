# SIGN-OFF

# Every level is built to GDS and gets a whole sign-off run, recorded in
# runs/signoff.csv, followed by the targets that the command does not measure,
# which read those runs. Beside them run the project's other checks: the
# four-state simulation, the scan shift through every chain, the top's four
# tiles against the frozen tile database, the spare cells, the cell counts,
# flat timing across the hierarchy, the tile's Liberty against it and the
# finish stages' port-budget reference against sign-off's. The
# hand-off views come last. Every step runs even when one before it fails, and
# any failure fails the target at the end.
# With RELEASE=1 each level also gets a run with the release bars, in a
# folder of its own, once its recorded run has written runs/signoff.csv: the
# command refuses --release beside --record, since a release compares its
# figures with the record (run 39).
RELEASE ?= 0
RELEASE_RUNS := $(if $(filter 1,$(RELEASE)),release-bse_tile release-bse_curve release-bse_top)
SIGNOFF_RUNS := signoff-bse_tile signoff-bse_curve signoff-bse_top check-targets $(RELEASE_RUNS)
SIGNOFF_CHECKS := xcheck scan-sims check-frozen check-spares cell-counts flat-timing liberty-vs-flat check-reference handoff
SIGNOFF_STEPS := $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS)
SIGNOFF_OPTIONS ?= --record
ifneq ($(filter --release,$(SIGNOFF_OPTIONS)),)
$(error SIGNOFF_OPTIONS holds --release, which the command refuses beside --record: use RELEASE=1)
endif
STEP_DIR := $(BUILD)/signoff_steps

# SCHEDULE

# make signoff is one make with three jobs at once, for a machine of 15 cores
# and 47 GB at THREADS=8:
#
# - The partitions are built side by side, then the top. OpenROAD stages are
#   single-threaded except detailed routing, which kept 6 to 7 of its 8
#   threads busy in run 31 (cpu over elapsed time) and peaked at 11.4 GB for
#   the tile and 9.5 GB for the curve partition, so both together take about
#   13 cores and 21 GB.
# - A sign-off run takes THREADS cores, so the runs go one at a time. They
#   could overlap, since signoff locks runs/signoff.csv while it records. The
#   partitions' runs start once both partitions are built, beside the top's
#   single-threaded early stages. The top's run waits for both, because its
#   levels check reads their reports, and check-targets reads all three.
# - The other checks need every level built, and liberty-vs-flat the top's
#   views too. They go in two lanes of at most three threads each (Verilator,
#   sta, the frozen-tile digests) beside the top's run, 8 + 3 + 3 = 14 cores.
#   A flat timing session peaked at 2 GB.
# - The hand-off comes last, after every step that rewrites committed files,
#   so that its manifest sees the tree as the run leaves it. Its make hashes
#   the stage stamps again, which no other step may do at the same time.
SIGNOFF_JOBS ?= 3

# A dry run shows the steps and writes no verdict.
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))

# The steps are declared phony where they are defined, so that a step with no
# rule fails here instead of passing with nothing done.
.PHONY: signoff signoff-build signoff-steps $(addprefix step-,$(SIGNOFF_STEPS)) $(addprefix signoff-,$(LEVELS)) \
  $(addprefix release-,$(LEVELS))

signoff:
	@rm -rf $(STEP_DIR) $(BUILD)/signoff_failed
	@mkdir -p $(STEP_DIR)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=target signoff-steps || status=$$?; \
	$(if $(dry_run),exit $$status;) \
	end=$$(date +%s); \
	{ echo "start $$(date -d @$$start -Iseconds)"; echo "end $$(date -d @$$end -Iseconds)"; \
	  echo "seconds $$((end - start))"; } > $(BUILD)/signoff_wall_time; \
	for step in $(SIGNOFF_CHECKS); do cat $(STEP_DIR)/$$step.log 2>/dev/null || true; done > $(BUILD)/signoff_checks.log; \
	failed=""; missing=""; \
	[ $$status -eq 0 ] || failed=" signoff-build"; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ ! -e $(STEP_DIR)/$$step.status ]; then missing="$$missing $$step"; \
	  elif [ "$$(cat $(STEP_DIR)/$$step.status)" != 0 ]; then failed="$$failed $$step"; fi; \
	done; \
	echo "wall time $$((end - start)) s ($(BUILD)/signoff_wall_time)"; \
	if [ -n "$$failed$$missing" ]; then \
	  echo $$failed $$missing | tr ' ' '\n' > $(BUILD)/signoff_failed; \
	  echo "MAKE SIGNOFF FAIL:$$failed$${missing:+; not run:$$missing}"; exit 1; \
	fi; \
	echo "MAKE SIGNOFF PASS"

built_levels := $(foreach level,$(LEVELS),$(level)-backend) bse_top-views

signoff-build: $(built_levels) signoff/bse_top.bumps.toml

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

# Each step is a make of its own, with its exit kept in STEP_DIR. The wrapper
# never fails, so that the steps ordered after it still run. A step whose
# prerequisites failed to build is left out and reported as not run.
$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@$(if $(dry_run),$(MAKE) --no-print-directory $*,\
	  status=0; $(MAKE) --no-print-directory $* > $(STEP_DIR)/$*.log 2>&1 || status=$$?; echo $$status > $(STEP_DIR)/$*.status)
	@echo "== $* (exit $$(cat $(STEP_DIR)/$*.status))"; cat $(STEP_DIR)/$*.log

# RELEASE OF NEW PARTITIONS

# With FREEZE=1, the run takes the partitions that it has built as the new
# base: views/ and the frozen-tile record are renewed from them before their
# sign-off runs, which hold the committed views to the build. Without it the
# committed views and record are the judges. A run at a commit whose views
# and record came from the same inputs leaves both unchanged.
FREEZE ?= 0

.PHONY: freeze-partitions
freeze-partitions: bse_tile-backend bse_curve-backend
	$(if $(filter 1,$(FREEZE)),$(MAKE) --no-print-directory views-commit freeze-tile,@echo "FREEZE=0: the committed views and frozen-tile record stand")

# SIGN-OFF RUNS

step-signoff-bse_tile: freeze-partitions
step-signoff-bse_curve: step-signoff-bse_tile
step-signoff-bse_top: step-signoff-bse_curve bse_top-backend signoff/bse_top.bumps.toml
step-check-targets: step-signoff-bse_top

# The partitions' release runs go in the same lane while the top is built,
# and the top's once its own run has recorded.
step-release-bse_tile: step-signoff-bse_curve
step-release-bse_curve: step-release-bse_tile
step-release-bse_top: step-check-targets
ifeq ($(RELEASE),1)
step-signoff-bse_top: step-release-bse_curve
endif

$(foreach level,$(LEVELS),$(eval signoff-$(level): ; signoff run signoff/$(level).toml -j $(THREADS) $(SIGNOFF_OPTIONS)))
$(foreach level,$(LEVELS),$(eval release-$(level): ; signoff run signoff/$(level).toml -j $(THREADS) --release --out $(BUILD)/signoff_release/$(level)))

# The bump sources follow the top's power grid.
signoff/bse_top.bumps.toml: $(BUILD)/bse_top/3_pdn.odb scripts/bump_sources.py
	openroad -python -no_splash -exit scripts/bump_sources.py $< $@

# CHECK LANES

# xcheck reads only the RTL, so its lane starts with the build.
step-scan-sims: step-xcheck $(built_levels) freeze-partitions
step-check-frozen: step-scan-sims
step-check-spares: step-check-frozen
step-cell-counts: step-check-spares

step-flat-timing: $(built_levels)
step-liberty-vs-flat: step-flat-timing
step-check-reference: step-liberty-vs-flat

step-handoff: step-cell-counts step-check-reference step-signoff-bse_top
