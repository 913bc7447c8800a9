# Release 1.2, rebuilt from its own commit
# The worktree holds the release's sources at its commit, and its own
# make signoff builds and signs it off in the worktree's build folder. It
# takes hours, so CI never runs it.
RELEASE_1_2_COMMIT := 04fbdcf
RELEASE_1_2_TREE   := build/release-1.2

.PHONY: release-1.2 release-1.2-tree
release-1.2: release-1.2-tree
	$(MAKE) -C $(RELEASE_1_2_TREE) signoff

# A folder that is there already is reused only as a worktree at the release
# commit. A worktree whose folder went with build/ stays registered in git,
# and worktree add refuses its path until it is pruned.
release-1.2-tree:
	@commit=$$(git rev-parse --verify $(RELEASE_1_2_COMMIT)^{commit}); \
	if [ -e $(RELEASE_1_2_TREE) ]; then \
	  top=$$(git -C $(RELEASE_1_2_TREE) rev-parse --show-toplevel); \
	  head=$$(git -C $(RELEASE_1_2_TREE) rev-parse HEAD); \
	  if [ "$$top" != "$$(cd $(RELEASE_1_2_TREE) && pwd -P)" ] || [ "$$head" != "$$commit" ]; then \
	    echo "$(RELEASE_1_2_TREE) is not a worktree at $$commit: remove it first"; \
	    exit 1; \
	  fi; \
	  echo "Reusing $(RELEASE_1_2_TREE) at $$commit"; \
	else \
	  mkdir -p $(dir $(RELEASE_1_2_TREE)); \
	  git worktree prune; \
	  git worktree add --detach $(RELEASE_1_2_TREE) $$commit; \
	fi
