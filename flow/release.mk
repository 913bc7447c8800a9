# Earlier releases, each rebuilt from its own commit
# The worktree holds the release's sources at its commit, and its own
# make signoff builds and signs it off in the worktree's build folder. It
# takes hours, so CI never runs it. Release 2.1 is the metal-only ECO on
# 2.0 (eco/, flow/eco_metal.mk and signoff/fhtx_eco.toml), whose make
# signoff builds 2.0 first.
RELEASE_1_2_COMMIT := 04fbdcf
RELEASE_2_1_COMMIT := bebc883

# A folder that is there already is reused only as a worktree at the release
# commit. A worktree whose folder went with build/ stays registered in git,
# and worktree add refuses its path until it is pruned.
define release_tree
	@commit=$$(git rev-parse --verify $(1)^{commit}); \
	if [ -e $(2) ]; then \
	  top=$$(git -C $(2) rev-parse --show-toplevel); \
	  head=$$(git -C $(2) rev-parse HEAD); \
	  if [ "$$top" != "$$(cd $(2) && pwd -P)" ] || [ "$$head" != "$$commit" ]; then \
	    echo "$(2) is not a worktree at $$commit: remove it first"; \
	    exit 1; \
	  fi; \
	  echo "Reusing $(2) at $$commit"; \
	else \
	  mkdir -p $(dir $(2)); \
	  git worktree prune; \
	  git worktree add --detach $(2) $$commit; \
	fi
endef

.PHONY: release-1.2 release-1.2-tree release-2.1 release-2.1-tree
release-1.2: release-1.2-tree
	$(MAKE) -C build/release-1.2 signoff
release-1.2-tree:
	$(call release_tree,$(RELEASE_1_2_COMMIT),build/release-1.2)

release-2.1: release-2.1-tree
	$(MAKE) -C build/release-2.1 signoff
release-2.1-tree:
	$(call release_tree,$(RELEASE_2_1_COMMIT),build/release-2.1)
