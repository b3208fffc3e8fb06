CI_ONLY := lock,design,bench

.PHONY: test ci-function ci-early function-ume_top function-ume_tile function-ume_sched

test:
	signoff lock
	$(MAKE) -j 3 ci-function ci-flow
	$(MAKE) ci-early

ci-function: function-ume_top function-ume_tile function-ume_sched

function-%:
	signoff run signoff/$*.toml --only $(CI_ONLY)

# the tile is placed in CI, the other levels are judged on their netlists
ci-early: build/ume_tile/place.odb build/ume_sched/synth.v build/ume_top/synth.v
	signoff run signoff/ume_tile.toml --early build/ume_tile/place.odb
	signoff run signoff/ume_sched.toml --early build/ume_sched/synth.v
	signoff run signoff/ume_top.toml --early build/ume_top/synth.v
