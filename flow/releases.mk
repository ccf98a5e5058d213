# Earlier releases at their own commits

# Release commits
RELEASE_COMMIT_1.0 := 999ca6f2758e84e2b572105b73f8893b4f8f2efb
RELEASE_COMMIT_1.1 := 8416a858e03987e5646fbcb6c9503af7d9306d5f
RELEASE_COMMIT_1.2 := 16c55386dfdfba7b758818042be3a9507f557755
RELEASE_COMMIT_1.3 := 951c4dd522f9360d71f55aeadfeb90ae24828cbd
RELEASE_COMMIT_1.4 := c5de1fa924eb19a037cb28b744bfe04184925fe7
RELEASE_COMMIT_1.5 := 3908b4735f1b9df4fca93ada7364a003a71f431d
RELEASE_COMMIT_1.6 := c0c6883574d75a264af4a307b07ece8cf3ae0c12
RELEASE_COMMIT_1.7 := 7be94340aae9074ce0a72109e4d621317b266cce
RELEASE_NAMES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7

# Every release was built on 8 threads, and the flow repeats byte for byte only at the same count.
RELEASE_CORES := 8
RELEASE_ROOT := build/releases

release_tree = $(RELEASE_ROOT)/$(1)

# Make in a release's tree
# It runs as a make of its own rather than a sub-make, without the command line, flags and exports of
# this one, so that the release reads only its own settings and make -n here starts no build.
release_unset = $(foreach definition,$(MAKEOVERRIDES),-u $(firstword $(subst :, ,$(subst =, ,$(definition)))))
release_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u PLATFORM_DIR $(release_unset) \
  make --no-print-directory -C $(call release_tree,$(1)) NUM_CORES=$(RELEASE_CORES)

# Work tree of a release
# A tree that is already there is reused only at the release's commit and without local changes. Its
# build folder must be its own, because the flow would otherwise overwrite this tree's build.
define release_checkout
	@test -n "$(RELEASE_COMMIT_$(1))" || { echo "release: FAIL, no release '$(1)'; known releases are $(RELEASE_NAMES)"; exit 1; }
	@git worktree prune
	@tree=$(call release_tree,$(1)); commit=$(RELEASE_COMMIT_$(1)); \
	if [ -e $$tree ]; then \
	  path=$$(cd $$tree && pwd -P); \
	  git worktree list --porcelain | grep -qxF "worktree $$path" \
	    || { echo "release: FAIL, $$tree is not a work tree of this repository; remove it"; exit 1; }; \
	  head=$$(git -C $$tree rev-parse HEAD); \
	  [ "$$head" = "$$commit" ] \
	    || { echo "release: FAIL, $$tree is at $$head, not at $$commit; remove it with git worktree remove $$tree"; exit 1; }; \
	  [ -z "$$(git -C $$tree status --porcelain --untracked-files=no)" ] \
	    || { echo "release: FAIL, $$tree has local changes"; exit 1; }; \
	  echo "release: reusing $$tree at $$commit"; \
	else \
	  mkdir -p $(RELEASE_ROOT); \
	  git worktree add --detach $$tree $$commit || { echo "release: FAIL, no work tree at $$tree"; exit 1; }; \
	fi
	@tree=$(call release_tree,$(1)); mkdir -p $$tree/build; \
	if [ -L $$tree/build ] || [ "$$(cd $$tree/build && pwd -P)" != "$$(cd $$tree && pwd -P)/build" ]; then \
	  echo "release: FAIL, $$tree/build must be a folder of the tree, not a link"; exit 1; fi
endef

.PHONY: release-views release-fold-check

# Views, checks and checksums of one release
# make release-views RELEASE=1.1 checks out the release's commit as a detached work tree in
# build/releases/1.1, runs make handoff and make handoff-check there, and writes the checksums of the
# views and the commit to build/releases/1.1.sha256. It needs neither the network nor this tree's build.
# Note that the GDS holds the time it was written in its library and cell records, so its sum changes
# with every build while the other views repeat byte for byte.
release-views:
	$(call release_checkout,$(RELEASE))
	@echo "release-views: make handoff for release $(RELEASE) in $(call release_tree,$(RELEASE)), NUM_CORES=$(RELEASE_CORES)"
	@$(call release_make,$(RELEASE)) handoff
	@echo "release-views: make handoff-check for release $(RELEASE)"
	@$(call release_make,$(RELEASE)) handoff-check
	@[ -z "$$(git -C $(call release_tree,$(RELEASE)) status --porcelain --untracked-files=no)" ] \
	  || { echo "release-views: FAIL, the build changed files of release $(RELEASE)"; exit 1; }
	@set -o pipefail; views=$(call release_tree,$(RELEASE))/build/handoff; sums=$(RELEASE_ROOT)/$(RELEASE).sha256; \
	  [ -n "$$(find $$views -type f 2>/dev/null)" ] || { echo "release-views: FAIL, no views in $$views"; exit 1; }; \
	  list=$$(mktemp $$sums.XXXXXX) || exit 1; trap 'rm -f "$$list"' EXIT; \
	  { echo "# release $(RELEASE), commit $(RELEASE_COMMIT_$(RELEASE)), views in $$views"; \
	    (cd $$views && find . -type f | LC_ALL=C sort | sed 's#^\./##' | xargs -d '\n' sha256sum); } > $$list \
	    || { echo "release-views: FAIL, checksums of $$views"; exit 1; }; \
	  chmod 644 $$list && mv $$list $$sums; \
	  cat $$sums; \
	  echo "release-views: views of release $(RELEASE) in $$views, checksums in $$sums"

# Patched copy of a release against the sources
# make release-fold-check runs make eco-src for the release's change in the tree of the release and
# compares the patched rtl/, tb/ and model/ with those of this tree, or of the folder that FOLD_SOURCES
# names (FOLD_FOLDERS narrows the folders). It passes only when every file is the same, that is while
# the sources hold the release's change and nothing more. Release 1.6's change is folded into the
# sources of release 1.7, and release 1.1's into those of release 1.2.
FOLD_ECO_1.1 := sat_status
FOLD_ECO_1.6 := err_count
FOLD_RELEASE ?= 1.6
FOLD_ECO = $(FOLD_ECO_$(FOLD_RELEASE))
FOLD_PATCHED = $(call release_tree,$(FOLD_RELEASE))/build/eco/$(FOLD_ECO)/src
FOLD_SOURCES ?= .
FOLD_FOLDERS ?= rtl tb model
FOLD_DIFF = $(RELEASE_ROOT)/fold_check_$(FOLD_RELEASE).diff

release-fold-check:
	@test -n "$(FOLD_ECO)" || { echo "release-fold-check: FAIL, release '$(FOLD_RELEASE)' has no change to fold"; exit 1; }
	$(call release_checkout,$(FOLD_RELEASE))
	@$(call release_make,$(FOLD_RELEASE)) eco-src ECO_NAME=$(FOLD_ECO)
	@for folder in $(FOLD_FOLDERS); do \
	  for side in $(FOLD_PATCHED) $(FOLD_SOURCES); do \
	    [ -d $$side/$$folder ] || { echo "release-fold-check: FAIL, no folder $$side/$$folder"; exit 1; }; \
	  done; \
	done
	@set -o pipefail; files=$$({ (cd $(FOLD_PATCHED) && find $(FOLD_FOLDERS) -type f); \
	    (cd $(FOLD_SOURCES) && find $(FOLD_FOLDERS) -type f); } | LC_ALL=C sort -u) \
	  || { echo "release-fold-check: FAIL, file lists"; exit 1; }; \
	  [ -n "$$files" ] || { echo "release-fold-check: FAIL, no files in $(FOLD_FOLDERS)"; exit 1; }; \
	  echo "release-fold-check: $(FOLD_PATCHED) against $(FOLD_SOURCES), $$(echo "$$files" | wc -l) files:"; \
	  echo "$$files" | sed 's/^/  /'; \
	  status=0; : > $(FOLD_DIFF); \
	  for folder in $(FOLD_FOLDERS); do \
	    diff -r $(FOLD_PATCHED)/$$folder $(FOLD_SOURCES)/$$folder >> $(FOLD_DIFF) || status=1; \
	  done; \
	  if [ $$status -ne 0 ]; then \
	    head -40 $(FOLD_DIFF); echo "release-fold-check: FAIL, the sources differ from release $(FOLD_RELEASE), diff in $(FOLD_DIFF)"; exit 1; fi
	@echo "release-fold-check: PASS"
